# Bad flow settings for the floorplan check: an outline sized by utilization
# instead of the frozen one, and signals allowed up to M9
export CORE_UTILIZATION = 54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
