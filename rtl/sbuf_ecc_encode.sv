module sbuf_ecc_encode #(
  parameter int DATA_BITS = 64
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [7:0]           check
);

  // hsiao columns: every weight-3 column in increasing order, then rotations of 8'h1f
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

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic [DATA_BITS-1:0] taps;
    for (genvar bit_index = 0; bit_index < DATA_BITS; bit_index++) begin : g_bit
      assign taps[bit_index] = data[bit_index] & COLUMNS[8*bit_index + row];
    end
    assign check[row] = ^taps;
  end

endmodule
