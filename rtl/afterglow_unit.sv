// Afterglow correction of one group pair. Each group keeps TAIL_TERMS decaying tail states,
// and every mu has the current tail sum subtracted before it feeds the tails again. The
// recursion closes in two cycles while the two groups take turns, so the states sit in a
// current and an other register set that swap as values pass, and cycle 1 never selects by
// group. We keep the products in carry-save form until the second cycle, which rounds and
// saturates them.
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
    localparam int DECAY_ROWS = 16;
    localparam int TOTAL_ROWS = 19;
    localparam int SUM_WIDTH = 16 + $clog2(TAIL_TERMS);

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

    // Tail states and their sums, of the group in cycle 1 and of the other group
    logic [TAIL_TERMS-1:0][15:0] tail_current;
    logic [TAIL_TERMS-1:0][15:0] tail_other;
    logic [SUM_WIDTH-1:0]        sum_current;

    // Coefficients of the group in cycle 1
    // Group b always follows group a at once, and after group b or an idle cycle only group a
    // can come, so we load the coefficients a cycle ahead from mu_group. The snapshot only changes as
    // last_orbit rises, cycles before the first value, and last_orbit keeps the clock running
    // for the load.
    logic                        next_group;
    logic [TAIL_TERMS-1:0][15:0] decay_current;
    logic [TAIL_TERMS-1:0][15:0] weight_current;

    assign next_group = mu_valid & ~mu_group;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            decay_current  <= '0;
            weight_current <= '0;
        end else begin
            decay_current  <= decay[next_group];
            weight_current <= weight[next_group];
        end
    end

    // Cycle 1: restart at slot 0, subtract and clamp
    logic                             orbit_start;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SUM_WIDTH:0]               difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]                      corrected;

    assign orbit_start = (mu_slot == 12'd0);
    assign difference  = (SUM_WIDTH + 1)'(mu_value) - {1'b0, sum_current};

    // The slot 0 selection comes after the subtraction to keep it off the carry path. A
    // saturated mu passes unchanged and feeds the tails as 65535. Otherwise the result is at
    // most 0xFFFE, so the bits of the difference above 15 are only ever set with the sign.
    always_comb begin
        if (orbit_start || mu_value == 16'hFFFF) begin
            corrected = mu_value;
        end else begin
            corrected = difference[15:0] & {16{~difference[SUM_WIDTH]}};
        end
    end

    // Cycle 1: carry-save products per term
    // The decay rows do not wait for the subtraction, so they are reduced on their own and
    // join the weight rows, which arrive late, in a second tree. At slot 0 the reduced decay
    // rows are dropped, which keeps the slot decode off the start of the decay tree.
    logic [TAIL_TERMS-1:0][WIDTH-1:0] sum_row;
    logic [TAIL_TERMS-1:0][WIDTH-1:0] carry_row;

    for (genvar k = 0; k < TAIL_TERMS; k++) begin : g_product
        logic [DECAY_ROWS-1:0][WIDTH-1:0] decay_rows;
        logic [TOTAL_ROWS-1:0][WIDTH-1:0] total_rows;
        logic [1:0][WIDTH-1:0]            decay_reduced;
        logic [1:0][WIDTH-1:0]            total_reduced;

        for (genvar i = 0; i < 16; i++) begin : g_row
            assign decay_rows[i]   = WIDTH'({16{tail_current[k][i]}} & decay_current[k]) << i;
            assign total_rows[i+3] = WIDTH'({16{corrected[i]}} & weight_current[k]) << i;
        end

        // Rounding constant and the decay rows
        assign total_rows[0]   = WIDTH'(33'h8000);
        assign total_rows[2:1] = orbit_start ? '0 : decay_reduced;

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
    logic [TAIL_TERMS-1:0][WIDTH-1:0] sum_row_q;
    logic [TAIL_TERMS-1:0][WIDTH-1:0] carry_row_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            sum_row_q    <= '0;
            carry_row_q  <= '0;
            c_valid      <= 1'b0;
            c_slot       <= '0;
            c_group      <= 1'b0;
            c_value      <= '0;
        end else begin
            update_valid <= mu_valid;
            sum_row_q    <= sum_row;
            carry_row_q  <= carry_row;
            c_valid      <= mu_valid;
            c_slot       <= mu_slot;
            c_group      <= mu_group;
            c_value      <= corrected;
        end
    end

    // Cycle 2: final addition, rounding and saturation
    logic [TAIL_TERMS-1:0][15:0] tail_next;

    for (genvar k = 0; k < TAIL_TERMS; k++) begin : g_term
        /* verilator lint_off UNUSEDSIGNAL */
        logic [WIDTH-1:0] total;
        /* verilator lint_on UNUSEDSIGNAL */

        assign total        = sum_row_q[k] + carry_row_q[k];
        assign tail_next[k] = total[32] ? 16'hFFFF : total[31:16];
    end

    // Swap with every value in cycle 1
    // A new state from cycle 2 belongs to the group that cycle 1 does not hold, so it goes to
    // the set that holds the other group after this edge.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_current <= '0;
            tail_other   <= '0;
        end else if (mu_valid) begin
            tail_current <= update_valid ? tail_next : tail_other;
            tail_other   <= tail_current;
        end else if (update_valid) begin
            tail_other <= tail_next;
        end
    end

    // Tail sums, swapped the same way
    if (TAIL_TERMS == 1) begin : g_single_term
        assign sum_current = tail_current;
    end else begin : g_sum
        logic [SUM_WIDTH-1:0] sum_next;
        logic [SUM_WIDTH-1:0] sum_other;

        always_comb begin
            sum_next = '0;
            for (int k = 0; k < TAIL_TERMS; k++) begin
                sum_next = sum_next + SUM_WIDTH'(tail_next[k]);
            end
        end

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                sum_current <= '0;
                sum_other   <= '0;
            end else if (mu_valid) begin
                sum_current <= update_valid ? sum_next : sum_other;
                sum_other   <= sum_current;
            end else if (update_valid) begin
                sum_other <= sum_next;
            end
        end
    end

    // Group b comes exactly one cycle after group a
    assert property (@(posedge clk) (mu_valid && mu_group) == (c_valid && !c_group));

endmodule
