# Simulator call of the stub store's skip-wrap check, with the options of the
# other checks (SIM_RUN, tools/checks.mk)

# $(call skip_wrap_sim,FILE LIST,LOG)
skip_wrap_sim = $(SIM_RUN) -f $(1) --top skip_wrap_tb > $(2) 2>&1
