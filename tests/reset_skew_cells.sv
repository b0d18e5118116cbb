// Flop models of the reset skew bench, in place of Yosys's $_DFF_P_, $_DFF_PN0_ and $_DFF_PN1_
`timescale 1ns / 1ps

// Reset tree delays, one a domain, from +core_tree=<ps>, +bx_tree=<ps> and +sc_tree=<ps>
package reset_skew_trees;

    real tree_ns [3] = '{0.0, 0.0, 0.0};
    int  flops [3] = '{0, 0, 0};
    bit  parsed = 1'b0;

    function automatic bit parse();
        int value;
        if (parsed)
            return 1'b1;
        parsed = 1'b1;
        if ($value$plusargs("core_tree=%d", value)) tree_ns[0] = value / 1000.0;
        if ($value$plusargs("bx_tree=%d", value))   tree_ns[1] = value / 1000.0;
        if ($value$plusargs("sc_tree=%d", value))   tree_ns[2] = value / 1000.0;
        return 1'b1;
    endfunction

    // Core 10 ns, bx 24.95 ns, sc 50 ns
    function automatic real tree_of(real period_ns);
        int domain;
        void'(parse());
        domain = (period_ns < 15.0) ? 0 : (period_ns < 40.0) ? 1 : 2;
        flops[domain]++;
        return tree_ns[domain];
    endfunction

endpackage

// The D input reaches the flop LATE_PS after it changes. The delay is inertial like a gate
// path's, so a pulse shorter than it never arrives.
module reset_skew_dff_p #(
    parameter int LATE_PS = 0
) (
    input      C,
    input      D,
    output reg Q
);
    wire late_d;

    assign #(LATE_PS / 1000.0) late_d = D;

    always @(posedge C)
        Q <= late_d;
endmodule

module reset_skew_dff_pn0 #(
    parameter int LATE_PS = 0
) (
    input      C,
    input      D,
    input      R,
    output reg Q
);
    wire late_d;

    assign #(LATE_PS / 1000.0) late_d = D;

    always @(posedge C or negedge R)
        if (!R)
            Q <= 1'b0;
        else
            Q <= late_d;
endmodule

module reset_skew_dff_pn1 #(
    parameter int LATE_PS = 0
) (
    input      C,
    input      D,
    input      R,
    output reg Q
);
    wire late_d;

    assign #(LATE_PS / 1000.0) late_d = D;

    always @(posedge C or negedge R)
        if (!R)
            Q <= 1'b1;
        else
            Q <= late_d;
endmodule

// Flops of a reset_sync. The reset pin takes the delay of the tree behind the synchronizer,
// so the tree of one domain can lag another's. The domain is known from the clock period
// once two edges have passed, and until then the delay is 0.
module reset_skew_sync_dff_pn0 (
    input      C,
    input      D,
    input      R,
    output reg Q
);
    real tree = 0.0;
    real first_edge;
    reg  late_r = 1'b1;

    initial begin
        @(posedge C) first_edge = $realtime;
        @(posedge C) tree = reset_skew_trees::tree_of($realtime - first_edge);
    end

    always @(R)
        late_r <= #(tree) R;

    always @(posedge C or negedge late_r)
        if (!late_r)
            Q <= 1'b0;
        else
            Q <= D;
endmodule
