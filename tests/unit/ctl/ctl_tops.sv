// ----------------------------------------------------------------------
// ctl_tops.sv   Unit test tops at one to four FFT pipes
// ----------------------------------------------------------------------

// The simulators take the pipe count from the top's name, not an option
module ctl_tb_1;
  ctl_tb #(.FFT_PIPES(1)) tb ();
endmodule

module ctl_tb_2;
  ctl_tb #(.FFT_PIPES(2)) tb ();
endmodule

module ctl_tb_3;
  ctl_tb #(.FFT_PIPES(3)) tb ();
endmodule

module ctl_tb_4;
  ctl_tb #(.FFT_PIPES(4)) tb ();
endmodule

// Fit result ahead of the summary's last bin
module ctl_tb_4_late;
  ctl_tb #(.FFT_PIPES(4), .SOLVE(8), .BIN_DELAY(21)) tb ();
endmodule
