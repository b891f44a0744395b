// The block with one master on its bus, shared by the bound benches: clocks, resets, the
// sample bus, the AHB-Lite signals and the block's outputs. HREADY is the block's own
// HREADYOUT, since it is the only slave. Each bench drives the clocks and the inputs.

  logic clk_fe = 0, clk_dsp = 0, clk_fab = 0;
  logic rst_fe_n = 0, rst_dsp_n = 0, rst_fab_n = 0;
  logic fe_valid = 0, fe_sector_start = 0;
  logic [127:0] fe_data = 0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = 0;
  logic ahb_hreadyout, ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic llr_valid, llr_last, irq;
  logic [127:0] llr_data;
  logic [7:0] scan_out;

  blesbok_itr dut (
    .clk_fe (clk_fe), .rst_fe_n (rst_fe_n), .fe_valid (fe_valid), .fe_sector_start (fe_sector_start),
    .fe_dropout (1'b0), .fe_data (fe_data), .clk_dsp (clk_dsp), .rst_dsp_n (rst_dsp_n),
    .llr_valid (llr_valid), .llr_ready (1'b1), .llr_last (llr_last), .llr_data (llr_data),
    .clk_fab (clk_fab), .rst_fab_n (rst_fab_n), .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite), .ahb_hsize (3'd2), .ahb_hburst (3'd0),
    .ahb_hprot (4'b0011), .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata), .irq (irq),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'h00), .scan_out (scan_out));
