module sbuf_queue_manager #(
  parameter int BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // cell in the ingress register
  input  logic        in_valid,
  input  logic [55:0] in_header,
  input  logic        in_header_ok,

  // allocation for that cell
  input  logic [2:0]  alloc_bank,
  input  logic [7:0]  alloc_index,
  output logic        in_append,
  output logic        in_drop,
  output logic [2:0]  in_copies,

  // link write
  output logic        ln_valid,
  output logic [2:0]  ln_bank,
  output logic [7:0]  ln_index,
  output logic [15:0] ln_entry,

  // grant
  input  logic [3:0]  port_credit,
  output logic        gr_valid,
  output logic [2:0]  gr_bank,
  output logic [7:0]  gr_index,
  output logic        gr_next,
  output logic        gr_stomp,
  output logic [1:0]  gr_port,

  // next-pointer response, both rows merged
  input  logic        np_valid,
  input  logic [15:0] np_entry,

  // header of a returned cell read, both rows merged
  input  logic        rt_valid,
  input  logic [55:0] rt_header,

  // configuration
  input  logic [31:0] quantum,
  input  logic [15:0] underrun_limit,

  output logic        stomp_event
);

endmodule
