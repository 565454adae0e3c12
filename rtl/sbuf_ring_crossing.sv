module sbuf_ring_crossing
  import sbuf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // writable registers from the ring node
  input  logic        config_request,
  input  logic [1:0]  config_select,
  input  logic [31:0] config_data,
  output logic        config_acknowledge,

  // status registers to the ring node
  input  logic        status_request,
  input  logic [1:0]  status_select,
  output logic        status_acknowledge,
  output logic [31:0] status_data,

  output logic        core_up,
  input  logic        core_up_acknowledge,

  // status counters
  input  logic [31:0] drops,
  input  logic [31:0] ecc_errors,
  input  logic [31:0] parity_errors,

  // core copies of the ring registers
  output logic [31:0] quantum,
  output logic [15:0] underrun_limit,
  output logic [1:0]  ecc_inject
);

  logic config_seen;
  logic status_seen;
  logic config_load;
  logic status_load;
  logic core_up_returned;

  sbuf_sync u_config_sync (
    .clk(clk),
    .d(config_request),
    .q(config_seen)
  );

  sbuf_sync u_status_sync (
    .clk(clk),
    .d(status_request),
    .q(status_seen)
  );

  // core_up as seen by the ring node, returned through a synchroniser
  sbuf_sync u_core_up_sync (
    .clk(clk),
    .d(core_up_acknowledge),
    .q(core_up_returned)
  );

  // select and data are held by the ring node while its request is up
  assign config_load = config_seen && !config_acknowledge;
  assign status_load = status_seen && !status_acknowledge;

  // core_up falls with the core reset and rises only once the ring node has
  // returned it low, so that the ring node sees every core reset, however
  // short against its clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      core_up <= 1'b0;
    end else begin
      config_acknowledge <= config_seen;
      if (!core_up_returned)
        core_up <= 1'b1;
    end
  end

  // The status acknowledge follows its request through the core reset, so
  // status_data is loaded once, as the request arrives, and stays unchanged
  // until the request falls.
  always_ff @(posedge clk) begin
    status_acknowledge <= status_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quantum <= QUANTUM_DEFAULT;
      underrun_limit <= UNDERRUN_DEFAULT[15:0];
      ecc_inject <= '0;
    end else if (config_load) begin
      if (config_select == REG_QUANTUM[1:0])
        quantum <= config_data;
      if (config_select == REG_UNDERRUN[1:0])
        underrun_limit <= config_data[15:0];
      if (config_select == REG_ECC_INJECT[1:0])
        ecc_inject <= config_data[1:0];
    end
  end

  // sampled for the ring node, held until its next request
  always_ff @(posedge clk) begin
    if (status_load) begin
      case (status_select)
        REG_DROPS[1:0]:      status_data <= drops;
        REG_ECC_ERRORS[1:0]: status_data <= ecc_errors;
        default:             status_data <= parity_errors;
      endcase
    end
  end

  // Assertions are held off until the first reset has ended, since every
  // register starts with an arbitrary value, the status acknowledge has no
  // reset and the request is known only once the ring reset has acted.
  // Synthesis removes the flags along with the assertion.
  logic reset_seen = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      reset_done <= 1'b1;
  end

  // From the acknowledge until the request falls the ring node may capture
  // status_data, so the acknowledge and the data hold there, through a core
  // reset too.
  status_data_held: assert property (@(posedge clk) disable iff (!reset_done)
    !($past(status_request && status_acknowledge) && status_request) || (status_acknowledge && $stable(status_data)));

endmodule
