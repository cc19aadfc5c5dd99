`celldefine
module probe_setup (input CLK, input D); reg n; specify $setup(D, posedge CLK, 0.0, n); endspecify endmodule
module probe_hold (input CLK, input D); reg n; specify $hold(posedge CLK, D, 0.0, n); endspecify endmodule
module probe_setuphold (input CLK, input D); reg n; specify $setuphold(posedge CLK, D, 0.0, 0.0, n); endspecify endmodule
module probe_recovery (input CLK, input R); reg n; specify $recovery(posedge R, posedge CLK, 0.0, n); endspecify endmodule
module probe_removal (input CLK, input R); reg n; specify $removal(posedge R, posedge CLK, 0.0, n); endspecify endmodule
module probe_recrem (input CLK, input R); reg n; specify $recrem(posedge R, posedge CLK, 0.0, 0.0, n); endspecify endmodule
module probe_skew (input CLK, input D); reg n; specify $skew(posedge CLK, posedge D, 0.0, n); endspecify endmodule
module probe_timeskew (input CLK, input D); reg n; specify $timeskew(posedge CLK, posedge D, 0.0, n); endspecify endmodule
module probe_fullskew (input CLK, input D); reg n; specify $fullskew(posedge CLK, posedge D, 0.0, 0.0, n); endspecify endmodule
module probe_width (input CLK); reg n; specify $width(posedge CLK, 0.0, 0, n); endspecify endmodule
module probe_period (input CLK); reg n; specify $period(posedge CLK, 0.0, n); endspecify endmodule
module probe_nochange (input CLK, input D); reg n; specify $nochange(posedge CLK, D, 0.0, 0.0, n); endspecify endmodule
module probe_condition (input CLK, input D, input E); reg n; specify $setuphold(posedge CLK &&& E, D, 0.0, 0.0, n); endspecify endmodule
module probe_own_limit (input CLK, input D); reg n; specify $setuphold(posedge CLK, D, 1.0, 1.0, n); endspecify endmodule
module probe_negative (input CLK, input D); reg n; wire clock_delayed, data_delayed;
  specify $setuphold(posedge CLK, D, 0.0, 0.0, n,,, clock_delayed, data_delayed); endspecify endmodule
module probe_path (input A, output Z); buf (Z, A); specify (A => Z) = (0.0, 0.0); endspecify endmodule
module probe_condition_path (input A, input S, output Z); buf (Z, A);
  specify if (S) (A => Z) = (0.0, 0.0); if (!S) (A => Z) = (0.0, 0.0); endspecify endmodule
`endcelldefine

// The limits are zero until the SDF file of the same name raises them, and the stimulus breaks
// every raised limit once or more.
module timing_check_probe;

    logic clk = 0;
    logic d = 0;
    logic r = 0;
    logic a = 0;
    logic s = 1;
    wire z_path;
    wire z_wire;
    wire z_condition;

    probe_setup u_setup (.CLK(clk), .D(d));
    probe_hold u_hold (.CLK(clk), .D(d));
    probe_setuphold u_setuphold (.CLK(clk), .D(d));
    probe_recovery u_recovery (.CLK(clk), .R(r));
    probe_removal u_removal (.CLK(clk), .R(r));
    probe_recrem u_recrem (.CLK(clk), .R(r));
    probe_skew u_skew (.CLK(clk), .D(d));
    probe_timeskew u_timeskew (.CLK(clk), .D(d));
    probe_fullskew u_fullskew (.CLK(clk), .D(d));
    probe_width u_width (.CLK(clk));
    probe_period u_period (.CLK(clk));
    probe_nochange u_nochange (.CLK(clk), .D(d));
    probe_condition u_condition_on (.CLK(clk), .D(d), .E(1'b1));
    probe_condition u_condition_off (.CLK(clk), .D(d), .E(1'b0));
    probe_own_limit u_own_limit (.CLK(clk), .D(d));
    probe_own_limit u_annotated_limit (.CLK(clk), .D(d));
    probe_negative u_negative (.CLK(clk), .D(d));
    probe_setuphold u_zero_limit (.CLK(clk), .D(d));
    probe_path u_path (.A(a), .Z(z_path));
    probe_path u_load (.A(z_path), .Z(z_wire));
    probe_condition_path u_condition_path (.A(a), .S(s), .Z(z_condition));

    // delays: 1.5 ns on the path, 0.7 ns on the wire after it, 2 or 3 ns by condition
    initial begin
        #5 a = 1;
        #10 a = 0;
        #10 s = 0;
        #5 a = 1;
    end

    always @(z_path)
        $display("PATH %0.3f ns z_path %b", $realtime, z_path);
    always @(z_wire)
        $display("PATH %0.3f ns z_wire %b", $realtime, z_wire);
    always @(z_condition)
        $display("PATH %0.3f ns z_condition %b", $realtime, z_condition);

    // a 10 ns clock with a 0.3 ns pulse at 30 ns and a 1 ns period after it
    initial begin
        #10 clk = 1;
        #5 clk = 0;
        #5 clk = 1;
        #5 clk = 0;
        #5 clk = 1;
        #0.3 clk = 0;
        #0.7 clk = 1;
        #5 clk = 0;
        #4.3 clk = 1;
        #5 clk = 0;
        #5 clk = 1;
        #5 clk = 0;
        #5 clk = 1;
        #5 clk = 0;
        #20 $finish;
    end

    // data 0.5 ns before and after the edge at 10 ns, 0.2 ns before the one at 50.3 ns, and at
    // the edge at 60.3 ns itself
    initial begin
        #9.5 d = 1;
        #1.0 d = 0;
        #39.6 d = 1;
        #0.1 d = 0;
        #10.1 d = 1;
    end

    // reset released 0.5 ns before the edge at 20 ns and 0.5 ns after the one at 40.3 ns
    initial begin
        #19.5 r = 1;
        #1.0 r = 0;
        #20.3 r = 1;
        #1.0 r = 0;
    end

endmodule
