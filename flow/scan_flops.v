// Flip-flops onto the kit's scan flops
//
// Until the chains are stitched, each flop shifts its own output back in
// (SCD from Q), and synthesis joins every SCE to scan_en after this map.

module \$_DFF_PN0_ (input D, input C, input R, output Q);
    sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
        .CLK(C), .D(D), .RESET_B(R), .SCD(Q), .SCE(1'b0), .Q(Q)
    );
endmodule

module \$_DFF_PN1_ (input D, input C, input R, output Q);
    sg13g2_sdfbbp_1 _TECHMAP_REPLACE_ (
        .CLK(C), .D(D), .RESET_B(1'b1), .SET_B(R), .SCD(Q), .SCE(1'b0), .Q(Q), .Q_N()
    );
endmodule

// Every kit flop has a reset pin, so a flop without a reset gets it tied off
module \$_DFF_P_ (input D, input C, output Q);
    sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
        .CLK(C), .D(D), .RESET_B(1'b1), .SCD(Q), .SCE(1'b0), .Q(Q)
    );
endmodule
