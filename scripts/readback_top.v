// Two neighbor-map builders as the cluster places them, for reading the hand-off views back.
module nmb_pair (
  clk, rst_n, hclk, ahb_hresetn,
  in0_valid, in0_ready, in0_code, in0_last,
  in1_valid, in1_ready, in1_code, in1_last,
  out0_valid, out0_offset, out0_in_index, out0_out_index, out0_tile_credit,
  out1_valid, out1_offset, out1_in_index, out1_out_index, out1_tile_credit,
  ahb_hsel0, ahb_hsel1, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_haddr, ahb_hwdata, ahb_hready,
  ahb_hrdata0, ahb_hreadyout0, ahb_hresp0, ahb_hrdata1, ahb_hreadyout1, ahb_hresp1,
  scan_en, scan_mode, scan_in, scan_out, sns_test_en, sns_atb0, sns_atb1
);
  input clk, rst_n, hclk, ahb_hresetn;

  // VOXELIZER STREAMS
  input in0_valid, in0_last, in1_valid, in1_last;
  input [23:0] in0_code, in1_code;
  output in0_ready, in1_ready;

  // PAIR BUSES
  output [3:0] out0_valid, out1_valid;
  output [19:0] out0_offset, out1_offset;
  output [43:0] out0_in_index, out0_out_index, out1_in_index, out1_out_index;
  output out0_tile_credit, out1_tile_credit;

  // FABRIC
  input ahb_hsel0, ahb_hsel1, ahb_hwrite, ahb_hready;
  input [1:0] ahb_htrans;
  input [2:0] ahb_hsize;
  input [11:0] ahb_haddr;
  input [31:0] ahb_hwdata;
  output [31:0] ahb_hrdata0, ahb_hrdata1;
  output ahb_hreadyout0, ahb_hresp0, ahb_hreadyout1, ahb_hresp1;

  // TEST
  // The chains of the two blocks are joined, so scan_out of the first block feeds scan_in of the second.
  input scan_en, scan_mode, sns_test_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  inout sns_atb0, sns_atb1;
  wire [15:0] scan_link;

  nmb u_nmb0 (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .ahb_hresetn(ahb_hresetn),
    .in_valid(in0_valid), .in_ready(in0_ready), .in_code(in0_code), .in_last(in0_last),
    .out_valid(out0_valid), .out_offset(out0_offset), .out_in_index(out0_in_index),
    .out_out_index(out0_out_index), .out_tile_credit(out0_tile_credit),
    .ahb_hsel(ahb_hsel0), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize),
    .ahb_haddr(ahb_haddr), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata0), .ahb_hreadyout(ahb_hreadyout0), .ahb_hresp(ahb_hresp0),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_link),
    .sns_test_en(sns_test_en), .sns_atb(sns_atb0)
  );

  nmb u_nmb1 (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .ahb_hresetn(ahb_hresetn),
    .in_valid(in1_valid), .in_ready(in1_ready), .in_code(in1_code), .in_last(in1_last),
    .out_valid(out1_valid), .out_offset(out1_offset), .out_in_index(out1_in_index),
    .out_out_index(out1_out_index), .out_tile_credit(out1_tile_credit),
    .ahb_hsel(ahb_hsel1), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize),
    .ahb_haddr(ahb_haddr), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata1), .ahb_hreadyout(ahb_hreadyout1), .ahb_hresp(ahb_hresp1),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_link), .scan_out(scan_out),
    .sns_test_en(sns_test_en), .sns_atb(sns_atb1)
  );
endmodule
