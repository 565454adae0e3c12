module sbuf_ecc_decode #(
  parameter int DATA_BITS = 64
) (
  input  logic [DATA_BITS-1:0] data,
  input  logic [7:0]           syndrome,
  output logic [DATA_BITS-1:0] corrected_data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  // same columns as sbuf_ecc_encode
  function automatic logic [8*DATA_BITS-1:0] hsiao_columns();
    logic [8*DATA_BITS-1:0] columns;
    int count;
    int weight;
    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int row = 0; row < 8; row++)
        weight += (value >> row) & 1;
      if (weight == 3 && count < DATA_BITS) begin
        columns[8*count +: 8] = 8'(value);
        count++;
      end
    end
    for (int rotation = 0; rotation < DATA_BITS - 56; rotation++) begin
      columns[8*(56 + rotation) +: 8] = (8'h1f << rotation) | (8'h1f >> (8 - rotation));
    end
    return columns;
  endfunction

  localparam logic [8*DATA_BITS-1:0] COLUMNS = hsiao_columns();

  logic [DATA_BITS-1:0] data_flip;
  logic [7:0]           check_flip;

  // locate a single error
  for (genvar bit_index = 0; bit_index < DATA_BITS; bit_index++) begin : g_data
    assign data_flip[bit_index] = syndrome == COLUMNS[8*bit_index +: 8];
  end

  for (genvar row = 0; row < 8; row++) begin : g_check
    assign check_flip[row] = syndrome == 8'(1 << row);
  end

  assign corrected_data = data ^ data_flip;

  // flags
  assign corrected = |data_flip | |check_flip;
  assign uncorrectable = |syndrome & ~corrected;

endmodule
