// noia_rake cut to one pin of each pattern and the six SRAMs; output1 leaves VGND and VNB open
module noia_rake (clk_adc,
    rst_adc_n,
    adc_sample,
    hclk,
    hresetn,
    ahb_hwdata,
    ahb_hrdata,
    srch_data,
    sym_data,
    sym_valid,
    clk_core,
    rst_core_n,
    scan_clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out,
    VPWR,
    VGND);
 input clk_adc;
 input rst_adc_n;
 input [0:0] adc_sample;
 input hclk;
 input hresetn;
 input [3:3] ahb_hwdata;
 output [0:0] ahb_hrdata;
 input [0:0] srch_data;
 output [0:0] sym_data;
 output sym_valid;
 input clk_core;
 input rst_core_n;
 input scan_clk;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 inout VPWR;
 inout VGND;

 wire net1;

 sky130_sram_2kbyte_1rw1r_32x512_8 \g_deskew[0].u_deskew_ram.u_sram  (.clk0(clk_core),
    .clk1(clk_core),
    .vccd1(VPWR),
    .vssd1(VGND));
 sky130_sram_2kbyte_1rw1r_32x512_8 \g_deskew[1].u_deskew_ram.u_sram  (.clk0(clk_core),
    .clk1(clk_core),
    .vccd1(VPWR),
    .vssd1(VGND));
 sky130_sram_2kbyte_1rw1r_32x512_8 \g_deskew[2].u_deskew_ram.u_sram  (.clk0(clk_core),
    .clk1(clk_core),
    .vccd1(VPWR),
    .vssd1(VGND));
 sky130_sram_2kbyte_1rw1r_32x512_8 \g_deskew[3].u_deskew_ram.u_sram  (.clk0(clk_core),
    .clk1(clk_core),
    .vccd1(VPWR),
    .vssd1(VGND));
 sky130_sram_2kbyte_1rw1r_32x512_8 \g_deskew[4].u_deskew_ram.u_sram  (.clk0(clk_core),
    .clk1(clk_core),
    .vccd1(VPWR),
    .vssd1(VGND));
 sky130_sram_2kbyte_1rw1r_32x512_8 \g_deskew[5].u_deskew_ram.u_sram  (.clk0(clk_core),
    .clk1(clk_core),
    .vccd1(VPWR),
    .vssd1(VGND));
 sky130_fd_sc_hd__buf_2 input1 (.VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR),
    .A(ahb_hwdata[3]),
    .X(net1));
 sky130_fd_sc_hd__buf_2 output1 (.VPB(VPWR),
    .VPWR(VPWR),
    .A(net1),
    .X(sym_data[0]));
endmodule
