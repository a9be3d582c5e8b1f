module havelock_tdr (clk, din, scan_en, dout);
 input clk;
 input din;
 input scan_en;
 output dout;
endmodule
