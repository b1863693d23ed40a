// Models of the yosys internal gate cells for the reset race test (tests/unit/reset_race.sh).
// Gates have no delay. Every flop's D input has a transport delay of its own, drawn from the
// testbench's race_delay() at time 0 and again at each race_trial, which stands for the wire and
// gate delay of the path into that flop. An asynchronous reset acts at once. So when a reset
// falls shortly before a clock edge, each flop whose D the reset changes takes either its old
// or its new D, as in silicon, and flops whose D the reset does not change are not affected.
`timescale 1ns / 1ps

module \$_BUF_ (input A, output Y);
  assign Y = A;
endmodule

module \$_NOT_ (input A, output Y);
  assign Y = ~A;
endmodule

module \$_AND_ (input A, input B, output Y);
  assign Y = A & B;
endmodule

module \$_NAND_ (input A, input B, output Y);
  assign Y = ~(A & B);
endmodule

module \$_OR_ (input A, input B, output Y);
  assign Y = A | B;
endmodule

module \$_NOR_ (input A, input B, output Y);
  assign Y = ~(A | B);
endmodule

module \$_XOR_ (input A, input B, output Y);
  assign Y = A ^ B;
endmodule

module \$_XNOR_ (input A, input B, output Y);
  assign Y = ~(A ^ B);
endmodule

module \$_ANDNOT_ (input A, input B, output Y);
  assign Y = A & ~B;
endmodule

module \$_ORNOT_ (input A, input B, output Y);
  assign Y = A | ~B;
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
  assign Y = S ? B : A;
endmodule

// The D input of one flop as the flop sees it, after that flop's own delay
module race_late (input D, output reg late);
  real delay;
  initial begin
    delay = tfm_loader_tb.race_delay();
    late = D;
  end
  always @(tfm_loader_tb.race_trial) delay = tfm_loader_tb.race_delay();
  always @(D) late <= #(delay) D;
endmodule

module \$_DFF_P_ (input C, input D, output reg Q);
  wire late;
  race_late u_late (.D(D), .late(late));
  always @(posedge C) Q <= late;
endmodule

// A flop with an asynchronous reset to VALUE, which acts at once
module race_dff_reset #(parameter bit VALUE = 1'b0) (input C, input D, input R, output reg Q);
  wire late;
  race_late u_late (.D(D), .late(late));
  always @(posedge C or negedge R) begin
    if (!R) Q <= VALUE;
    else Q <= late;
  end
endmodule

module \$_DFF_PN0_ (input C, input D, input R, output Q);
  race_dff_reset #(.VALUE(1'b0)) u_flop (.C(C), .D(D), .R(R), .Q(Q));
endmodule

module \$_DFF_PN1_ (input C, input D, input R, output Q);
  race_dff_reset #(.VALUE(1'b1)) u_flop (.C(C), .D(D), .R(R), .Q(Q));
endmodule
