// LLR stream sink

`timescale 1ns/1ps

module llr_stream_sink #(
  parameter int CAPACITY = 4096
) (
  input  logic         clk,
  input  logic         valid,
  input  logic         last,
  input  logic [127:0] data,
  output logic         ready,
  input  longint       cycle
);

  // ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  int  ready_mode = READY_HIGH;
  int  ready_percent = 50;
  // chance in 1/10000 per cycle of a stall, and its longest length
  int  stall_chance = 0;
  int  stall_max = 1;
  int  stall_left = 0;
  real drive_skew = 0.1;

  // The testbench opens the checks once reset has acted, and allows a
  // presented word to vanish only across CLEAR, ABORT or an engine reset.
  logic check_enable = 1'b0;
  logic discard_allowed = 1'b0;
  logic valid_forbidden = 1'b0;

  logic [127:0] words [CAPACITY];
  logic         last_flags [CAPACITY];
  int           count = 0;
  int           last_count = 0;
  longint       last_cycle = 0;
  int           protocol_errors = 0;
  int           longest_stall = 0;

  logic         held = 1'b0;
  logic [127:0] held_data = '0;
  logic         held_last = 1'b0;
  int           low_run = 0;

  initial ready = 1'b0;

  task automatic set_ready_high();
    ready_mode = READY_HIGH;
  endtask

  task automatic set_ready_low();
    ready_mode = READY_LOW;
  endtask

  task automatic set_ready_random(input int percent, input int chance, input int longest);
    ready_mode = READY_RANDOM;
    ready_percent = percent;
    stall_chance = chance;
    stall_max = longest;
  endtask

  task automatic restart();
    count = 0;
    last_count = 0;
    last_cycle = 0;
    held = 1'b0;
  endtask

  // drive ready for the next cycle
  always @(posedge clk) begin
    #(drive_skew);
    case (ready_mode)
      READY_LOW: ready = 1'b0;
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          ready = 1'b0;
        end else if (stall_chance > 0 && $urandom_range(9999) < stall_chance) begin
          stall_left = 1 + $urandom_range(stall_max - 1);
          ready = 1'b0;
        end else begin
          ready = $urandom_range(99) < ready_percent;
        end
      end
      default: ready = 1'b1;
    endcase
  end

  // sample the stream in the middle of the cycle
  always @(negedge clk) begin
    if (!check_enable) begin
      held = 1'b0;
    end else begin
      if (held) begin
        if (!valid && !discard_allowed) begin
          $display("[llr] CHECK FAILED: llr_valid fell before word %0d moved", count);
          protocol_errors++;
        end
        if (valid && (data !== held_data || last !== held_last)) begin
          $display("[llr] CHECK FAILED: word %0d changed while waiting for llr_ready", count);
          protocol_errors++;
        end
      end
      if ($isunknown(valid)) begin
        $display("[llr] CHECK FAILED: llr_valid is unknown");
        protocol_errors++;
      end
      if (valid && valid_forbidden) begin
        $display("[llr] CHECK FAILED: llr_valid high where no word may be presented");
        protocol_errors++;
      end
      if (valid && !ready) begin
        low_run++;
        if (low_run > longest_stall) begin
          longest_stall = low_run;
        end
      end else begin
        low_run = 0;
      end
      if (valid && ready) begin
        if (count < CAPACITY) begin
          words[count] = data;
          last_flags[count] = last;
        end
        if (last) begin
          last_count++;
          last_cycle = cycle;
        end
        count++;
        held = 1'b0;
      end else begin
        held = valid;
        held_data = data;
        held_last = last;
      end
    end
  end

endmodule
