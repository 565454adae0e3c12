package sbuf_pkg;

  localparam int CELL_DATA_BITS = 512;
  localparam int CELL_HEADER_BITS = 56;
  localparam int CELL_PARITY_BITS = 9;
  localparam int CELL_INDEX_BITS = 8;
  localparam int BANK_BITS = 3;
  localparam int POINTER_BITS = BANK_BITS + CELL_INDEX_BITS;
  localparam int ENTRY_BITS = 16;
  localparam int CODEWORD_BITS = 640;
  localparam int PORTS = 4;
  localparam int CLASSES = 4;
  localparam int QUEUES = PORTS * CLASSES + CLASSES;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam int BANK_SCAN_CHAINS = 4;

  // header fields
  localparam int HDR_SOP = 0;
  localparam int HDR_EOP = 1;
  localparam int HDR_LENGTH_LSB = 2;
  localparam int HDR_LENGTH_BITS = 14;
  localparam int HDR_PORT_LSB = 16;
  localparam int HDR_MASK_LSB = 18;
  localparam int HDR_CLASS_LSB = 22;
  localparam int HDR_MULTICAST = 24;

  // next-cell entry fields
  localparam int ENTRY_BANK_LSB = 8;
  localparam int ENTRY_EOP = 11;
  localparam int ENTRY_MASK_LSB = 12;

  // ring register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_QUANTUM = 8'h01;
  localparam logic [7:0] REG_UNDERRUN = 8'h02;
  localparam logic [7:0] REG_ECC_INJECT = 8'h03;
  localparam logic [7:0] REG_DROPS = 8'h04;
  localparam logic [7:0] REG_ECC_ERRORS = 8'h05;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h06;

  localparam logic [31:0] ID_VALUE = 32'h5342_5546;
  localparam logic [31:0] QUANTUM_DEFAULT = 32'h0404_0404;
  localparam logic [31:0] UNDERRUN_DEFAULT = 32'h0000_0040;

endpackage
