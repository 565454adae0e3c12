module sbuf_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // no reset on either stage, so the reset tree never gates a synchronizer
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
