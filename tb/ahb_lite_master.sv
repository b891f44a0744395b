// AHB-Lite bus master

`timescale 1ns/1ps

module ahb_lite_master #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // queued transfers, issued back to back by run()
  logic        op_select [QUEUE_DEPTH];
  logic        op_write [QUEUE_DEPTH];
  logic [11:0] op_address [QUEUE_DEPTH];
  logic [2:0]  op_size [QUEUE_DEPTH];
  logic [1:0]  op_trans [QUEUE_DEPTH];
  logic [31:0] op_wdata [QUEUE_DEPTH];
  logic [31:0] op_rdata [QUEUE_DEPTH];
  logic        op_error [QUEUE_DEPTH];
  int          op_waits [QUEUE_DEPTH];
  int          op_count = 0;

  // protocol faults seen by the master, read by the testbench
  int          protocol_errors = 0;
  int          wait_limit = 64;
  real         drive_skew = 0.1;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic clear_queue();
    op_count = 0;
  endtask

  task automatic push(input logic select, input logic write, input logic [11:0] address,
                      input logic [2:0] size, input logic [1:0] trans, input logic [31:0] wdata);
    if (op_count >= QUEUE_DEPTH) begin
      $display("[ahb] CHECK FAILED: transfer queue overflow");
      protocol_errors++;
      return;
    end
    op_select[op_count] = select;
    op_write[op_count] = write;
    op_address[op_count] = address;
    op_size[op_count] = size;
    op_trans[op_count] = trans;
    op_wdata[op_count] = wdata;
    op_rdata[op_count] = '0;
    op_error[op_count] = 1'b0;
    op_waits[op_count] = 0;
    op_count++;
  endtask

  // Hand the queue to the bus process and wait until it has been issued.
  // One process drives the bus, so the simulator builds its code once
  // rather than at every call site.
  int request_count = 0;
  int done_count = 0;

  task automatic run();
    int ticket;
    request_count++;
    ticket = request_count;
    wait (done_count == ticket);
  endtask

  initial begin
    forever begin
      wait (request_count > done_count);
      execute();
      done_count++;
    end
  end

  // Issue every queued transfer back to back: the address phase of transfer
  // i+1 overlaps the data phase of transfer i, as a pipelined master does.
  task automatic execute();
    int address_index;
    int data_index;
    int waits;
    logic data_active;
    logic error_first;
    address_index = 0;
    data_index = -1;
    data_active = 1'b0;
    error_first = 1'b0;
    waits = 0;

    // drive the first address phase
    @(posedge clk);
    #(drive_skew);
    drive_address(address_index);

    while (address_index < op_count || data_active) begin
      @(negedge clk);

      // sample the data phase in progress
      if (data_active && op_trans[data_index] != NONSEQ) begin
        if (!hready || hresp) begin
          $display("[ahb] CHECK FAILED: %s transfer at 0x%03h got a wait state or ERROR",
                   op_trans[data_index] == BUSY ? "BUSY" : "IDLE", op_address[data_index]);
          protocol_errors++;
        end
        data_active = 1'b0;
      end else if (data_active) begin
        if (!hready) begin
          waits++;
          if (error_first) begin
            $display("[ahb] CHECK FAILED: ERROR at 0x%03h held ahb_hreadyout low twice", op_address[data_index]);
            protocol_errors++;
          end
          if (hresp) begin
            error_first = 1'b1;
          end
          if (waits > wait_limit) begin
            $display("[ahb] CHECK FAILED: transfer at 0x%03h waited more than %0d cycles",
                     op_address[data_index], wait_limit);
            protocol_errors++;
            op_error[data_index] = 1'b1;
            op_waits[data_index] = waits;
            data_active = 1'b0;
          end
        end else begin
          if (hresp && !error_first) begin
            $display("[ahb] CHECK FAILED: ERROR at 0x%03h without its first cycle", op_address[data_index]);
            protocol_errors++;
          end
          if (!hresp && error_first) begin
            $display("[ahb] CHECK FAILED: ERROR at 0x%03h ended with OKAY", op_address[data_index]);
            protocol_errors++;
          end
          op_error[data_index] = hresp;
          op_rdata[data_index] = hrdata;
          op_waits[data_index] = waits;
          data_active = 1'b0;
        end
      end

      // an address phase moves to its data phase on an edge with hready high
      if (hready && address_index < op_count && !data_active) begin
        data_index = address_index;
        data_active = op_select[address_index];
        address_index++;
        waits = 0;
        error_first = 1'b0;
        @(posedge clk);
        #(drive_skew);
        hwdata = op_wdata[data_index];
        if (address_index < op_count) begin
          drive_address(address_index);
        end else begin
          drive_idle();
        end
      end else begin
        if (!data_active && address_index < op_count) begin
          waits++;
          if (waits > wait_limit) begin
            $display("[ahb] CHECK FAILED: address phase at 0x%03h waited more than %0d cycles",
                     op_address[address_index], wait_limit);
            protocol_errors++;
            op_error[address_index] = 1'b1;
            address_index++;
            waits = 0;
          end
        end
        @(posedge clk);
        #(drive_skew);
      end
    end
    drive_idle();
  endtask

  task automatic drive_address(input int index);
    hsel = op_select[index];
    haddr = op_address[index];
    htrans = op_trans[index];
    hwrite = op_write[index];
    hsize = op_size[index];
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr = '0;
  endtask

  // single word write, returns 1 on an ERROR response
  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    clear_queue();
    push(1'b1, 1'b1, address, 3'd2, NONSEQ, data);
    run();
    error = op_error[0];
  endtask

  // single word read, returns 1 on an ERROR response
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    clear_queue();
    push(1'b1, 1'b0, address, 3'd2, NONSEQ, '0);
    run();
    data = op_rdata[0];
    error = op_error[0];
  endtask

  // any single transfer
  task automatic transfer(input logic select, input logic write_enable, input logic [11:0] address,
                          input logic [2:0] size, input logic [1:0] trans, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    clear_queue();
    push(select, write_enable, address, size, trans, wdata);
    run();
    rdata = op_rdata[0];
    error = op_error[0];
  endtask

endmodule
