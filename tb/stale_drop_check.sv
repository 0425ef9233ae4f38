// Stale drops: a layer's drop is exactly its enable
module stale_drop_check (
  input logic [5:0] stale_enable,
  input logic [5:0] stale_drop
);

  (* keep *) logic mismatch;

  assign mismatch = stale_drop != stale_enable;

endmodule

bind stub_store stale_drop_check u_stale_drop_check (
  .stale_enable(stale_enable),
  .stale_drop  (stale_drop)
);
