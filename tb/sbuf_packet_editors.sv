`timescale 1ns/1ps

module sbuf_packet_editors #(
  parameter int CREDITS = 16
) (
  input  logic       clk,
  input  logic       egr_ready,
  input  logic       egr_valid,
  input  logic [1:0] egr_port,
  output logic [3:0] egr_credit
);

  int pending[4];
  bit hold[4];
  int stall_percent = 0;
  bit was_ready = 0;
  logic [31:0] random_state = 32'h8765_4321;
  logic [3:0] pulse = '0;

  initial begin
    egr_credit = '0;
    for (int port = 0; port < 4; port++) begin
      pending[port] = 0;
      hold[port] = 0;
    end
  end

  function automatic bit next_random(int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < percent;
  endfunction

  // one credit back for every transfer, the full count after ready rises,
  // decided on the rising edge and driven on the falling edge
  always @(posedge clk) begin
    pulse = '0;
    if (!egr_ready) begin
      was_ready = 0;
      for (int port = 0; port < 4; port++) begin
        pending[port] = 0;
      end
    end else begin
      if (!was_ready) begin
        for (int port = 0; port < 4; port++) begin
          pending[port] = CREDITS;
        end
      end
      was_ready = 1;
      if (egr_valid) begin
        pending[egr_port]++;
      end
      for (int port = 0; port < 4; port++) begin
        if (pending[port] > 0 && !hold[port] && !next_random(stall_percent)) begin
          pulse[port] = 1;
          pending[port]--;
        end
      end
    end
  end

  always @(negedge clk) begin
    egr_credit = pulse;
  end

endmodule
