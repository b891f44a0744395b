// AHB-Lite slave

module ahb_slave (
  input  logic         clk,
  input  logic         rst,
  input  logic         engine_reset,

  // bus
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // register file
  output logic [9:0]   lookup_index,
  input  logic         lookup_mapped,
  input  logic         lookup_command,
  input  logic         lookup_setting,
  input  logic         lookup_coef,
  output logic [9:0]   read_index,
  input  logic [31:0]  read_data,
  output logic         write_strobe,
  output logic [9:0]   write_index,
  output logic [31:0]  write_data,
  input  logic         coef_locked,
  input  logic         status_known,
  output logic         command_busy,
  output logic         command_refused,
  output logic         start_accepted,

  // command handshake
  output logic         command_request,
  output logic [3:0]   command_bits,
  input  logic         command_acknowledge,
  input  logic         command_accepted
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_RESET,
    BUS_WAIT,
    BUS_COMMAND,
    BUS_OKAY,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST
  } bus_state_t;

  bus_state_t  state;
  logic        reset_seen;
  logic        reset_rise;
  bus_state_t  held_next;
  bus_state_t  new_next;
  logic        held_write;
  logic        held_fault;
  logic        held_command;
  logic        held_setting;
  logic        held_coef;
  logic [9:0]  held_index;
  logic        sampling;
  logic        new_transfer;
  logic        new_fault;
  logic        acknowledge_seen;
  logic        command_good;
  logic        launch;

  // Bursts, protection and the NONSEQ/SEQ distinction are not used, because every transfer
  // is decoded on its own.
  logic        unused_bus;
  assign unused_bus = ^{ahb_hburst, ahb_hprot, ahb_htrans[0]};

  // decode the address phase
  assign lookup_index = ahb_haddr[11:2];
  assign new_transfer = ahb_hsel & ahb_htrans[1];
  assign new_fault = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !lookup_mapped;

  // Writes that must wait decide again in every wait cycle. While the fabric logic is in
  // reset nothing is decided, so a transfer seen then completes as if it had come after it.
  always_comb begin
    if (rst) begin
      new_next = BUS_WAIT;
    end else if (new_fault) begin
      new_next = BUS_ERROR_FIRST;
    end else if (!ahb_hwrite) begin
      new_next = BUS_OKAY;
    end else if (lookup_command) begin
      new_next = BUS_WAIT;
    end else if (lookup_setting) begin
      new_next = command_busy ? BUS_WAIT : BUS_OKAY;
    end else if (lookup_coef && !engine_reset) begin
      new_next = !status_known ? BUS_WAIT : coef_locked ? BUS_ERROR_FIRST : BUS_OKAY;
    end else begin
      new_next = BUS_OKAY;
    end
  end

  // accept exactly one command bit
  always_comb begin
    case (ahb_hwdata[3:0])
      4'b0001, 4'b0010, 4'b0100, 4'b1000: command_good = 1'b1;
      default: command_good = 1'b0;
    endcase
  end

  always_comb begin
    launch = 1'b0;
    if (rst) begin
      held_next = BUS_WAIT;
    end else if (held_fault) begin
      held_next = BUS_ERROR_FIRST;
    end else if (!held_write) begin
      held_next = BUS_OKAY;
    end else if (held_command) begin
      if (command_busy) begin
        held_next = BUS_WAIT;
      end else if (engine_reset || !command_good) begin
        held_next = BUS_ERROR_FIRST;
      end else begin
        held_next = BUS_COMMAND;
        launch = 1'b1;
      end
    end else if (held_setting) begin
      held_next = command_busy ? BUS_WAIT : BUS_OKAY;
    end else if (held_coef && !engine_reset) begin
      held_next = !status_known ? BUS_WAIT : coef_locked ? BUS_ERROR_FIRST : BUS_OKAY;
    end else begin
      held_next = BUS_OKAY;
    end
  end

  // step the data phase
  assign sampling = ahb_hready
                  && (state == BUS_IDLE || state == BUS_RESET || state == BUS_OKAY
                      || state == BUS_ERROR_LAST);

  always_ff @(posedge clk) begin
    if (sampling) begin
      state <= new_transfer ? new_next : rst ? BUS_RESET : BUS_IDLE;
    end else begin
      case (state)
        BUS_IDLE, BUS_RESET: state <= rst ? BUS_RESET : BUS_IDLE;
        BUS_OKAY, BUS_ERROR_LAST: state <= state;
        BUS_WAIT: state <= held_next;
        BUS_COMMAND: begin
          if (rst) begin
            state <= BUS_WAIT;
          end else if (engine_reset) begin
            state <= BUS_ERROR_FIRST;
          end else if (acknowledge_seen) begin
            state <= command_accepted ? BUS_OKAY : BUS_ERROR_FIRST;
          end
        end
        BUS_ERROR_FIRST: state <= BUS_ERROR_LAST;
        default: state <= BUS_RESET;
      endcase
    end
  end

  // mark the first cycle of a reset
  always_ff @(posedge clk) begin
    reset_seen <= rst;
  end

  assign reset_rise = rst & ~reset_seen;

  // Hold the transfer. One that is in its data phase when the reset asserts is answered with
  // ERROR after the reset and has no effect, because a command may already have reached the
  // engine. One that arrives during the reset is carried through it and completes after it.
  always_ff @(posedge clk) begin
    if (sampling && new_transfer) begin
      held_write <= ahb_hwrite;
      held_index <= ahb_haddr[11:2];
      held_fault <= new_fault;
      held_command <= lookup_command;
      held_setting <= lookup_setting;
      held_coef <= lookup_coef;
    end else if ((state == BUS_WAIT && reset_rise) || (state == BUS_COMMAND && rst)) begin
      held_fault <= 1'b1;
    end
  end

  // drive the response
  assign ahb_hreadyout = state == BUS_IDLE || state == BUS_OKAY || state == BUS_ERROR_LAST;
  assign ahb_hresp = state == BUS_ERROR_FIRST || state == BUS_ERROR_LAST;
  assign read_index = held_index;
  assign ahb_hrdata = state == BUS_OKAY && !held_write ? read_data : 32'd0;

  // commit a write as it completes
  assign write_strobe = state == BUS_OKAY && held_write && !held_command && ahb_hready && !rst;
  assign write_index = held_index;
  assign write_data = ahb_hwdata;

  // run the command handshake
  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (command_acknowledge),
    .q   (acknowledge_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      command_request <= 1'b0;
    end else if (state == BUS_WAIT && launch) begin
      command_request <= 1'b1;
    end else if (state == BUS_COMMAND && (engine_reset || acknowledge_seen)) begin
      command_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUS_WAIT && launch) begin
      command_bits <= ahb_hwdata[3:0];
    end
  end

  assign command_busy = command_request | acknowledge_seen;

  // report the outcome
  always_comb begin
    command_refused = 1'b0;
    start_accepted = 1'b0;
    if (state == BUS_COMMAND && !rst && !engine_reset && acknowledge_seen) begin
      command_refused = !command_accepted;
      start_accepted = command_accepted && command_bits[1];
    end
  end

endmodule
