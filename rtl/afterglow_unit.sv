// Afterglow correction of one group pair. Each group keeps TAIL_TERMS decaying tail states,
// and every mu has the current tail sum subtracted before it feeds the tails again. The
// recursion closes in two cycles, so the two groups take turns cycle by cycle. We keep the
// products in carry-save form until the second cycle, which rounds and saturates them.
module afterglow_unit #(
    parameter int TAIL_TERMS = 2
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             scan_mode,
    input  logic                             mu_valid,
    input  logic [11:0]                      mu_slot,
    input  logic                             mu_group,
    input  logic [15:0]                      mu_value,
    input  logic [1:0][TAIL_TERMS-1:0][15:0] decay,
    input  logic [1:0][TAIL_TERMS-1:0][15:0] weight,
    input  logic                             last_orbit,
    output logic                             c_valid,
    output logic [11:0]                      c_slot,
    output logic                             c_group,
    output logic [15:0]                      c_value
);

    // The products are summed modulo 2^33, which holds d * T + w * c + 0x8000 exactly
    localparam int WIDTH = 33;
    localparam int DECAY_ROWS = 17;
    localparam int TOTAL_ROWS = 18;

    // Rows left after each level of 3:2 compression
    function automatic int rows_after(input int rows, input int levels);
        int count = rows;
        for (int l = 0; l < levels; l++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int tree_depth(input int rows);
        int levels = 0;
        while (rows_after(rows, levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    // Clock gate
    logic gated_clk;
    logic update_valid;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (last_orbit | mu_valid | update_valid | c_valid),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // Tail states and their sum per group
    logic [1:0][TAIL_TERMS-1:0][15:0] tail;
    logic [1:0][17:0]                 tail_sum;

    // Cycle 1: restart at slot 0, subtract and clamp
    logic                             orbit_start;
    logic [TAIL_TERMS-1:0][15:0]      tail_used;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0]                      difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]                      corrected;

    assign orbit_start = (mu_slot == 12'd0);
    assign tail_used   = orbit_start ? '0 : tail[mu_group];
    assign difference  = {3'd0, mu_value} - {1'b0, tail_sum[mu_group]};

    // The slot 0 selection comes after the subtraction to keep it off the carry path. A
    // saturated mu passes unchanged and feeds the tails as 65535. Otherwise the result is at
    // most 0xFFFE, so bits 17 and 16 of the difference are only ever set with the sign.
    always_comb begin
        if (orbit_start || mu_value == 16'hFFFF) begin
            corrected = mu_value;
        end else begin
            corrected = difference[15:0] & {16{~difference[18]}};
        end
    end

    // Cycle 1: carry-save products per term
    // The decay rows do not wait for the subtraction, so they are reduced on their own and
    // join the weight rows, which arrive late, in a second tree.
    logic [TAIL_TERMS-1:0][WIDTH-1:0] sum_row;
    logic [TAIL_TERMS-1:0][WIDTH-1:0] carry_row;

    for (genvar k = 0; k < TAIL_TERMS; k++) begin : g_product
        logic [DECAY_ROWS-1:0][WIDTH-1:0] decay_rows;
        logic [TOTAL_ROWS-1:0][WIDTH-1:0] total_rows;
        logic [1:0][WIDTH-1:0]            decay_reduced;
        logic [1:0][WIDTH-1:0]            total_reduced;

        for (genvar i = 0; i < 16; i++) begin : g_row
            assign decay_rows[i]   = WIDTH'({16{tail_used[k][i]}} & decay[mu_group][k]) << i;
            assign total_rows[i+2] = WIDTH'({16{corrected[i]}} & weight[mu_group][k]) << i;
        end

        // Rounding constant
        assign decay_rows[16] = WIDTH'(33'h8000);
        assign total_rows[1:0] = decay_reduced;

        for (genvar part = 0; part < 2; part++) begin : g_tree
            localparam int INPUTS = (part == 0) ? DECAY_ROWS : TOTAL_ROWS;
            localparam int LEVELS = tree_depth(INPUTS);

            logic [LEVELS:0][INPUTS-1:0][WIDTH-1:0] level;

            if (part == 0) begin : g_decay
                assign level[0]      = decay_rows;
                assign decay_reduced = level[LEVELS][1:0];
            end else begin : g_total
                assign level[0]      = total_rows;
                assign total_reduced = level[LEVELS][1:0];
            end

            for (genvar l = 0; l < LEVELS; l++) begin : g_level
                localparam int COUNT = rows_after(INPUTS, l);
                localparam int GROUPS = COUNT / 3;

                for (genvar j = 0; j < INPUTS; j++) begin : g_compress
                    if (j < 2 * GROUPS && j % 2 == 0) begin : g_sum
                        assign level[l+1][j] = level[l][3*(j/2)] ^ level[l][3*(j/2)+1] ^ level[l][3*(j/2)+2];
                    end else if (j < 2 * GROUPS) begin : g_carry
                        assign level[l+1][j] = ((level[l][3*(j/2)] & level[l][3*(j/2)+1])
                                              | (level[l][3*(j/2)] & level[l][3*(j/2)+2])
                                              | (level[l][3*(j/2)+1] & level[l][3*(j/2)+2])) << 1;
                    end else if (j < COUNT - GROUPS) begin : g_pass
                        assign level[l+1][j] = level[l][j+GROUPS];
                    end else begin : g_empty
                        assign level[l+1][j] = '0;
                    end
                end
            end
        end

        assign sum_row[k]   = total_reduced[0];
        assign carry_row[k] = total_reduced[1];
    end

    // Cycle 1 registers
    logic                             update_group;
    logic [TAIL_TERMS-1:0][WIDTH-1:0] sum_row_q;
    logic [TAIL_TERMS-1:0][WIDTH-1:0] carry_row_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_group <= 1'b0;
            sum_row_q    <= '0;
            carry_row_q  <= '0;
            c_valid      <= 1'b0;
            c_slot       <= '0;
            c_group      <= 1'b0;
            c_value      <= '0;
        end else begin
            update_valid <= mu_valid;
            update_group <= mu_group;
            sum_row_q    <= sum_row;
            carry_row_q  <= carry_row;
            c_valid      <= mu_valid;
            c_slot       <= mu_slot;
            c_group      <= mu_group;
            c_value      <= corrected;
        end
    end

    // Cycle 2: final addition, rounding, saturation and the new sum
    logic [TAIL_TERMS-1:0][15:0] tail_next;
    logic [17:0]                 sum_next;

    for (genvar k = 0; k < TAIL_TERMS; k++) begin : g_term
        /* verilator lint_off UNUSEDSIGNAL */
        logic [WIDTH-1:0] total;
        /* verilator lint_on UNUSEDSIGNAL */

        assign total        = sum_row_q[k] + carry_row_q[k];
        assign tail_next[k] = total[32] ? 16'hFFFF : total[31:16];
    end

    always_comb begin
        sum_next = '0;
        for (int k = 0; k < TAIL_TERMS; k++) begin
            sum_next = sum_next + {2'd0, tail_next[k]};
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tail     <= '0;
            tail_sum <= '0;
        end else if (update_valid) begin
            tail[update_group]     <= tail_next;
            tail_sum[update_group] <= sum_next;
        end
    end

    // A group comes back no sooner than two cycles later
    assert property (@(posedge clk) !(mu_valid && update_valid && mu_group == update_group));

endmodule
