// Raycaster top level

module rce_top
  import rce_pkg::*;
(
  // clocks, resets and test
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            fabric_clk,
  input  logic                            fabric_rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [TOP_CHAINS-1:0]           scan_in,
  output logic [TOP_CHAINS-1:0]           scan_out,

  // AXI4 read master, block fetch
  output logic                            fetch_axi_arvalid,
  input  logic                            fetch_axi_arready,
  output logic [AXI_ID_W-1:0]             fetch_axi_arid,
  output logic [AXI_ADDR_W-1:0]           fetch_axi_araddr,
  output logic [7:0]                      fetch_axi_arlen,
  output logic [2:0]                      fetch_axi_arsize,
  output logic [1:0]                      fetch_axi_arburst,
  input  logic                            fetch_axi_rvalid,
  output logic                            fetch_axi_rready,
  input  logic [AXI_ID_W-1:0]             fetch_axi_rid,
  input  logic [FILL_W-1:0]               fetch_axi_rdata,
  input  logic [1:0]                      fetch_axi_rresp,
  input  logic                            fetch_axi_rlast,

  // AXI4 write master, results
  output logic                            out_axi_awvalid,
  input  logic                            out_axi_awready,
  output logic [AXI_ID_W-1:0]             out_axi_awid,
  output logic [AXI_ADDR_W-1:0]           out_axi_awaddr,
  output logic [7:0]                      out_axi_awlen,
  output logic [2:0]                      out_axi_awsize,
  output logic [1:0]                      out_axi_awburst,
  output logic                            out_axi_wvalid,
  input  logic                            out_axi_wready,
  output logic [OUT_DATA_W-1:0]           out_axi_wdata,
  output logic [OUT_DATA_W/8-1:0]         out_axi_wstrb,
  output logic                            out_axi_wlast,
  input  logic                            out_axi_bvalid,
  output logic                            out_axi_bready,
  input  logic [AXI_ID_W-1:0]             out_axi_bid,
  input  logic [1:0]                      out_axi_bresp,

  // block inserts from the fusion engine
  input  logic                            insert_valid,
  output logic                            insert_ready,
  input  logic [63:0]                     insert_data,

  // keyframe pass-through
  input  logic                            keyframe_in_valid,
  input  logic [287:0]                    keyframe_in_data,
  output logic                            keyframe_out_valid,
  output logic [287:0]                    keyframe_out_data,

  // AHB-Lite slave
  input  logic                            ahb_hsel,
  input  logic [11:0]                     ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  input  logic [31:0]                     ahb_hwdata,
  input  logic                            ahb_hready,
  output logic                            ahb_hreadyout,
  output logic                            ahb_hresp,
  output logic [31:0]                     ahb_hrdata,
  output logic                            irq
);

endmodule
