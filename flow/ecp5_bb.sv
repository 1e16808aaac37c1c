(* blackbox *) module BB (input wire I, input wire T, output wire O, inout wire B); endmodule
