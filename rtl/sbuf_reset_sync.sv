module sbuf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic synced_rst_n;

  sbuf_sync u_sync (
    .clk(clk),
    .d(rst_n),
    .q(synced_rst_n)
  );

  // scan test drives the reset straight from the pin
  assign sync_rst_n = test_mode ? rst_n : synced_rst_n;

endmodule
