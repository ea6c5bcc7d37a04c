// Idle ports of s2ac_top

  // Requests and attributes
  logic        req0_valid = 1'b0;
  logic        req1_valid = 1'b0;
  logic        req2_valid = 1'b0;
  logic        req3_valid = 1'b0;
  logic [95:0] req0_data = '0;
  logic [95:0] req1_data = '0;
  logic [95:0] req2_data = '0;
  logic [95:0] req3_data = '0;
  logic        req0_ready;
  logic        req1_ready;
  logic        req2_ready;
  logic        req3_ready;
  logic        attr0_valid;
  logic        attr1_valid;
  logic        attr2_valid;
  logic        attr3_valid;
  logic [23:0] attr0_data;
  logic [23:0] attr1_data;
  logic [23:0] attr2_data;
  logic [23:0] attr3_data;

  // Walker link
  logic        walk_req_ready = 1'b1;
  logic        walk_req_valid;
  logic [71:0] walk_req_data;
  logic        walk_rsp_valid = 1'b0;
  logic        walk_rsp_ready;
  logic [95:0] walk_rsp_data = '0;

  // AHB-Lite, but for ahb_hready, which each bench drives
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // Scan, held off
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
