// ----------------------------------------------------------------------------
// fst_tb_if.sv : testbench signals of the flow-state engine
// ----------------------------------------------------------------------------
interface fst_tb_if;
  import fst_ref_pkg::*;

  // Clocks and resets
  logic                   clk     = 1'b0;
  logic                   pclk    = 1'b0;
  logic                   pclk_drive = 1'b0;
  logic                   rst_n   = 1'b0;
  logic                   presetn = 1'b0;

  // Requests
  logic                   req_valid       = 1'b0;
  logic [4*2-1:0]         req_su_op       = '0;
  logic [4*9-1:0]         req_su_index    = '0;
  logic [4*64-1:0]        req_su_operand  = '0;
  logic [LANES-1:0]       req_lane_enable = '0;
  logic [9*LANES-1:0]     req_lane_index  = '0;
  logic [16*LANES-1:0]    req_lane_length = '0;

  // Results and report
  logic                   res_valid;
  logic [4*64-1:0]        res_su_value;
  logic [4*3-1:0]         res_su_status;
  logic [2*LANES-1:0]     res_lane_status;
  logic [1:0]             res_action;
  logic [15:0]            qm_report;

  // APB
  logic                   apb_psel    = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite  = 1'b0;
  logic [11:0]            apb_paddr   = '0;
  logic [31:0]            apb_pwdata  = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
endinterface
