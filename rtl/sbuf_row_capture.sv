module sbuf_row_capture
  import sbuf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // a read of this row is on the bus
  input  logic                        read_due,

  // westbound bus
  input  logic                        west_rd_valid,
  input  logic [CELL_DATA_BITS-1:0]   west_rd_data,
  input  logic [CELL_HEADER_BITS-1:0] west_rd_header,
  input  logic [CELL_PARITY_BITS-1:0] west_rd_parity,
  input  logic                        west_rd_corrected,
  input  logic                        west_rd_uncorrectable,
  input  logic                        west_fl_valid,
  input  logic [CELL_INDEX_BITS-1:0]  west_fl_index,
  input  logic                        west_busy,

  // capture register
  output logic                        rd_valid,
  output logic [CELL_DATA_BITS-1:0]   rd_data,
  output logic [CELL_HEADER_BITS-1:0] rd_header,
  output logic [CELL_PARITY_BITS-1:0] rd_parity,
  output logic                        rd_corrected,
  output logic                        rd_uncorrectable,
  output logic                        fl_valid,
  output logic [CELL_INDEX_BITS-1:0]  fl_index,
  output logic                        busy
);

  logic read_clk;

  // The westbound next-pointer fields are captured in the queue manager,
  // beside the scheduler that reads them in the cycle after.

  // Busy resets high, so ready cannot rise before the banks' own busy has
  // been captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      fl_valid <= 1'b0;
      busy <= 1'b1;
    end else begin
      rd_valid <= west_rd_valid;
      fl_valid <= west_fl_valid;
      busy <= west_busy;
    end
  end

  always_ff @(posedge clk) begin
    fl_index <= west_fl_index;
  end

  // read data, clocked only when a read of this row returns
  sbuf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_due),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= west_rd_data;
    rd_header <= west_rd_header;
    rd_parity <= west_rd_parity;
    rd_corrected <= west_rd_corrected;
    rd_uncorrectable <= west_rd_uncorrectable;
  end

endmodule
