// Bad input for scripts/check_withdrawn.py: a bank built on the withdrawn macro.
module bank_bad (input A_CLK);
  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (.A_CLK(A_CLK));
endmodule
