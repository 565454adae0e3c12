module sbuf_bank_array
  import sbuf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        write_valid,
  input  logic [CELL_INDEX_BITS-1:0]  write_index,
  input  logic [1:0]                  write_inject,
  input  logic [CELL_DATA_BITS-1:0]   write_data,
  input  logic [CELL_HEADER_BITS-1:0] write_header,
  input  logic [CELL_PARITY_BITS-1:0] write_parity,

  input  logic                        read_valid,
  input  logic [CELL_INDEX_BITS-1:0]  read_index,

  output logic                        response_valid,
  output logic [CELL_DATA_BITS-1:0]   response_data,
  output logic [CELL_HEADER_BITS-1:0] response_header,
  output logic [CELL_PARITY_BITS-1:0] response_parity,
  output logic                        response_corrected,
  output logic                        response_uncorrectable
);

  localparam int WORDS = CELL_DATA_BITS / 64;
  localparam int HEADER_LSB = 72 * WORDS;
  localparam int HEADER_CHECK_LSB = HEADER_LSB + CELL_HEADER_BITS;
  localparam int MACROS = CODEWORD_BITS / 128;

  // a bad parity bit inverts check bits 4 and 5 of its word. with the column
  // order of sbuf_ecc_encode, this pair also keeps a poisoned word 0
  // uncorrectable under single-bit injection.
  localparam logic [7:0] POISON = 8'h30;

  logic [CODEWORD_BITS-1:0]    encoded;
  logic [7:0]                  header_check;
  logic                        header_parity_error;
  logic [CODEWORD_BITS-1:0]    write_codeword;
  logic [CODEWORD_BITS-1:0]    read_codeword;
  logic [CELL_INDEX_BITS-1:0]  address;
  logic                        read_pending;
  logic                        output_valid;
  logic                        output_clk;
  logic [CODEWORD_BITS-1:0]    output_codeword;
  logic [7:0]                  header_read_check;
  logic [8*(WORDS+1)-1:0]      syndrome;
  logic                        decode_clk;
  logic [CELL_DATA_BITS-1:0]   decode_data;
  logic [CELL_HEADER_BITS-1:0] decode_header;
  logic [8*(WORDS+1)-1:0]      decode_syndrome;
  logic [WORDS:0]              word_corrected;
  logic [WORDS:0]              word_uncorrectable;

  // encode, parity check and poison
  for (genvar word = 0; word < WORDS; word++) begin : g_write_word
    logic [7:0] check;
    logic       parity_error;

    sbuf_ecc_encode #(
      .DATA_BITS (64)
    ) u_encode (
      .data  (write_data[64*word +: 64]),
      .check (check)
    );

    assign parity_error = ^write_data[64*word +: 64] ^ write_parity[word];
    assign encoded[72*word +: 64] = write_data[64*word +: 64];
    assign encoded[72*word + 64 +: 8] = parity_error ? check ^ POISON : check;
  end

  sbuf_ecc_encode #(
    .DATA_BITS (CELL_HEADER_BITS)
  ) u_header_encode (
    .data  (write_header),
    .check (header_check)
  );

  assign header_parity_error = ^write_header ^ write_parity[WORDS];
  assign encoded[HEADER_LSB +: CELL_HEADER_BITS] = write_header;
  assign encoded[HEADER_CHECK_LSB +: 8] = header_parity_error ? header_check ^ POISON : header_check;

  // error injection on data bits 0 and 1 of word 0
  assign write_codeword = encoded ^ CODEWORD_BITS'({write_inject[1], |write_inject});

  // macros
  assign address = write_valid ? write_index : read_index;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    sbuf_sram_256x128 u_sram (
      .clk          (clk),
      .enable       (write_valid || read_valid),
      .write_enable (write_valid),
      .address      (address),
      .write_data   (write_codeword[128*macro +: 128]),
      .read_data    (read_codeword[128*macro +: 128])
    );
  end

  // read valid, one bit for each stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      output_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_pending <= read_valid;
      output_valid <= read_pending;
      response_valid <= output_valid;
    end
  end

  // macro output register
  sbuf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_codeword <= read_codeword;
  end

  // syndromes
  for (genvar word = 0; word < WORDS; word++) begin : g_syndrome
    logic [7:0] check;

    sbuf_ecc_encode #(
      .DATA_BITS (64)
    ) u_encode (
      .data  (output_codeword[72*word +: 64]),
      .check (check)
    );

    assign syndrome[8*word +: 8] = check ^ output_codeword[72*word + 64 +: 8];
  end

  sbuf_ecc_encode #(
    .DATA_BITS (CELL_HEADER_BITS)
  ) u_header_syndrome (
    .data  (output_codeword[HEADER_LSB +: CELL_HEADER_BITS]),
    .check (header_read_check)
  );

  assign syndrome[8*WORDS +: 8] = header_read_check ^ output_codeword[HEADER_CHECK_LSB +: 8];

  // decode stage register
  sbuf_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (output_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  for (genvar word = 0; word < WORDS; word++) begin : g_decode_data
    always_ff @(posedge decode_clk) begin
      decode_data[64*word +: 64] <= output_codeword[72*word +: 64];
    end
  end

  always_ff @(posedge decode_clk) begin
    decode_header <= output_codeword[HEADER_LSB +: CELL_HEADER_BITS];
    decode_syndrome <= syndrome;
  end

  // correct and regenerate parity
  for (genvar word = 0; word < WORDS; word++) begin : g_correct
    sbuf_ecc_decode #(
      .DATA_BITS (64)
    ) u_decode (
      .data           (decode_data[64*word +: 64]),
      .syndrome       (decode_syndrome[8*word +: 8]),
      .corrected_data (response_data[64*word +: 64]),
      .corrected      (word_corrected[word]),
      .uncorrectable  (word_uncorrectable[word])
    );

    assign response_parity[word] = ^response_data[64*word +: 64];
  end

  sbuf_ecc_decode #(
    .DATA_BITS (CELL_HEADER_BITS)
  ) u_header_decode (
    .data           (decode_header),
    .syndrome       (decode_syndrome[8*WORDS +: 8]),
    .corrected_data (response_header),
    .corrected      (word_corrected[WORDS]),
    .uncorrectable  (word_uncorrectable[WORDS])
  );

  assign response_parity[WORDS] = ^response_header;
  assign response_corrected = |word_corrected;
  assign response_uncorrectable = |word_uncorrectable;

endmodule
