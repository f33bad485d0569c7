// the core reset never reaches the design, so its random start state stays
module core_reset_missing;

  initial
    force demapper_tb.dut.rst_n = 1'b1;

endmodule

bind demapper_tb core_reset_missing u_core_reset_missing ();
