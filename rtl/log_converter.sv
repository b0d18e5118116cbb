// Log converter of one group pair. We turn each final empty count into mu = -ln(empty / 2^N)
// in Q4.12 through a seven-stage pipeline that takes one count per cycle. The two counts of a
// crossing arrive together, and group b follows group a one cycle later. The clock is stopped
// outside last orbits once the pipeline has drained.
module log_converter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        in_valid,
    input  logic [11:0] in_slot,
    input  logic [15:0] in_count_a,
    input  logic [15:0] in_count_b,
    input  logic [3:0]  section_log2,
    input  logic        last_orbit,
    output logic        mu_valid,
    output logic [11:0] mu_slot,
    output logic        mu_group,
    output logic [15:0] mu_value
);

    localparam logic [15:0] LN2_Q16 = 16'd45426;

    // Clock gate
    logic gated_clk;
    logic pipe_busy;
    logic second_pending;
    logic valid_1;
    logic valid_2;
    logic valid_3;
    logic valid_4;
    logic valid_5;
    logic valid_6;

    assign pipe_busy = second_pending | valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | valid_6 | mu_valid;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (last_orbit | in_valid | pipe_busy),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // Stage 1: capture, group b follows one cycle later
    logic [15:0] count_b_held;
    logic [15:0] count_1;
    logic [11:0] slot_1;
    logic        group_1;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_pending <= 1'b0;
            count_b_held   <= '0;
            valid_1        <= 1'b0;
            count_1        <= '0;
            slot_1         <= '0;
            group_1        <= 1'b0;
        end else begin
            second_pending <= in_valid;
            valid_1        <= in_valid | second_pending;
            if (in_valid) begin
                count_b_held <= in_count_b;
                count_1      <= in_count_a;
                slot_1       <= in_slot;
                group_1      <= 1'b0;
            end else begin
                count_1 <= count_b_held;
                group_1 <= 1'b1;
            end
        end
    end

    // Stage 2: leading one and normalization
    logic [3:0]  position;
    logic [14:0] mantissa;
    logic        zero_2;
    logic [3:0]  position_2;
    logic [14:0] mantissa_2;
    logic [11:0] slot_2;
    logic        group_2;

    always_comb begin
        position = 4'd0;
        for (int b = 1; b < 16; b++) begin
            if (count_1[b]) begin
                position = 4'(b);
            end
        end
    end

    // The leading one moves to bit 15 and drops out
    assign mantissa = 15'(count_1 << (4'd15 - position));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2    <= 1'b0;
            zero_2     <= 1'b0;
            position_2 <= '0;
            mantissa_2 <= '0;
            slot_2     <= '0;
            group_2    <= 1'b0;
        end else begin
            valid_2    <= valid_1;
            zero_2     <= (count_1 == 16'd0);
            position_2 <= position;
            mantissa_2 <= mantissa;
            slot_2     <= slot_1;
            group_2    <= group_1;
        end
    end

    // Stage 3: table entries around the mantissa
    logic [16:0] table_low;
    logic [16:0] table_high;
    logic        zero_3;
    logic [3:0]  position_3;
    logic [15:0] base_3;
    logic [10:0] step_3;
    logic [8:0]  remainder_3;
    logic [11:0] slot_3;
    logic        group_3;

    log2_table u_table_low (
        .index ({1'b0, mantissa_2[14:9]}),
        .value (table_low)
    );

    log2_table u_table_high (
        .index ({1'b0, mantissa_2[14:9]} + 7'd1),
        .value (table_high)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3     <= 1'b0;
            zero_3      <= 1'b0;
            position_3  <= '0;
            base_3      <= '0;
            step_3      <= '0;
            remainder_3 <= '0;
            slot_3      <= '0;
            group_3     <= 1'b0;
        end else begin
            valid_3     <= valid_2;
            zero_3      <= zero_2;
            position_3  <= position_2;
            base_3      <= table_low[15:0];
            step_3      <= 11'(table_high - table_low);
            remainder_3 <= mantissa_2[8:0];
            slot_3      <= slot_2;
            group_3     <= group_2;
        end
    end

    // Stage 4: linear interpolation, log2 of the count in Q4.16
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] interpolation;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        zero_4;
    logic [19:0] log2_4;
    logic [11:0] slot_4;
    logic        group_4;

    assign interpolation = step_3 * remainder_3;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_4 <= 1'b0;
            zero_4  <= 1'b0;
            log2_4  <= '0;
            slot_4  <= '0;
            group_4 <= 1'b0;
        end else begin
            valid_4 <= valid_3;
            zero_4  <= zero_3;
            log2_4  <= {position_3, base_3 + {5'd0, interpolation[19:9]}};
            slot_4  <= slot_3;
            group_4 <= group_3;
        end
    end

    // Stage 5: distance below 2^N, clamped at zero
    logic [20:0] difference;
    logic        zero_5;
    logic [19:0] distance_5;
    logic [11:0] slot_5;
    logic        group_5;

    assign difference = {1'b0, section_log2, 16'd0} - {1'b0, log2_4};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_5    <= 1'b0;
            zero_5     <= 1'b0;
            distance_5 <= '0;
            slot_5     <= '0;
            group_5    <= 1'b0;
        end else begin
            valid_5    <= valid_4;
            zero_5     <= zero_4;
            distance_5 <= difference[19:0] & {20{~difference[20]}};
            slot_5     <= slot_4;
            group_5    <= group_4;
        end
    end

    // Stage 6: distance times ln 2, upper and lower byte of the constant
    logic        zero_6;
    logic [27:0] product_high_6;
    logic [26:0] product_low_6;
    logic [11:0] slot_6;
    logic        group_6;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_6        <= 1'b0;
            zero_6         <= 1'b0;
            product_high_6 <= '0;
            product_low_6  <= '0;
            slot_6         <= '0;
            group_6        <= 1'b0;
        end else begin
            valid_6        <= valid_5;
            zero_6         <= zero_5;
            product_high_6 <= distance_5 * LN2_Q16[15:8];
            product_low_6  <= distance_5 * LN2_Q16[7:0];
            slot_6         <= slot_5;
            group_6        <= group_5;
        end
    end

    // Stage 7: rounding to Q4.12
    // The distance is at most 15 * 2^16, so mu never exceeds 42587 and the 0xFFFE limit is
    // left out. Only the saturated code of a zero count is selected here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign product = {product_high_6, 8'd0} + {9'd0, product_low_6} + 36'h8_0000;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_valid <= 1'b0;
            mu_slot  <= '0;
            mu_group <= 1'b0;
            mu_value <= '0;
        end else begin
            mu_valid <= valid_6;
            mu_slot  <= slot_6;
            mu_group <= group_6;
            mu_value <= zero_6 ? 16'hFFFF : product[35:20];
        end
    end

    // Crossings arrive at most every second cycle
    assert property (@(posedge clk) !(in_valid && second_pending));

endmodule
