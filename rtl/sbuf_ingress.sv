module sbuf_ingress
  import sbuf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        ready,

  // ingress port
  input  logic                        ing_valid,
  input  logic [CELL_DATA_BITS-1:0]   ing_data,
  input  logic [CELL_HEADER_BITS-1:0] ing_header,
  input  logic [CELL_PARITY_BITS-1:0] ing_parity,

  // ingress register
  output logic                        in_valid,
  output logic [CELL_DATA_BITS-1:0]   in_data,
  output logic [CELL_HEADER_BITS-1:0] in_header,
  output logic [CELL_PARITY_BITS-1:0] in_parity,
  output logic                        in_header_ok,
  output logic                        in_data_ok
);

  localparam int WORDS = CELL_PARITY_BITS - 1;
  localparam int WORD_BITS = CELL_DATA_BITS / WORDS;

  logic               take;
  logic               cell_clk;
  logic [WORDS-1:0]   word_parity;

  // port register
  assign take = ing_valid & ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= take;
  end

  sbuf_clock_gate u_cell_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    in_data <= ing_data;
    in_header <= ing_header;
    in_parity <= ing_parity;
  end

  // parity check
  always_comb begin
    for (int word = 0; word < WORDS; word++)
      word_parity[word] = ^in_data[WORD_BITS*word +: WORD_BITS];
  end

  assign in_data_ok = word_parity == in_parity[WORDS-1:0];
  assign in_header_ok = (^in_header) == in_parity[WORDS];

endmodule
