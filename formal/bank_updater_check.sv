// Bounded check of the bank updater against a counting model of one freely chosen field
module bank_updater_check #(
    parameter int TRANSPORT    = 0,
    parameter int ADDRESS_BITS = 1
) (
    input  logic                               clk,
    input  logic                               offer,
    input  logic [ADDRESS_BITS+1:0]            offer_start,
    input  logic                               offer_counted,
    input  logic [3:0]                         offer_empty,
    input  logic                               offer_last,
    input  logic                               offer_sweep,
    input  logic [ADDRESS_BITS:0]              offer_tracked_slot,
    input  logic                               offer_tracked_group,
    input  logic [2**ADDRESS_BITS-1:0][63:0]   initial_word
);

    // The memory holds 2^ADDRESS_BITS words per half, so an orbit has 2^(ADDRESS_BITS+2) slots
    localparam int PAIR    = 1;
    localparam int HALF    = 1;
    localparam int WORDS   = 2 ** ADDRESS_BITS;
    localparam int LATENCY = 4 + TRANSPORT;

    // Reset in the first cycle
    logic init = 1'b1;
    logic rst_n;

    always_ff @(posedge clk) init <= 1'b0;

    assign rst_n = ~init;

    // Sequencer stand-in: one pop every second cycle at most, consecutive slots from a free start
    // after reset and after every sweep, no crossings while sweeping
    logic                    phase;
    logic                    sweep;
    logic [ADDRESS_BITS-1:0] sweep_word;
    logic [ADDRESS_BITS+1:0] slot;
    logic                    cross_valid;
    logic [11:0]             cross_slot;

    assign cross_valid = offer & ~phase & ~sweep & ~init;
    assign cross_slot  = {slot[ADDRESS_BITS+1], (10 - ADDRESS_BITS)'(0), slot[ADDRESS_BITS:0]};

    always_ff @(posedge clk) begin
        if (init) begin
            phase      <= 1'b0;
            sweep      <= 1'b0;
            sweep_word <= '0;
            slot       <= offer_start;
        end else begin
            phase <= ~phase;
            if (sweep) begin
                sweep_word <= sweep_word + 1'b1;
                slot       <= offer_start;
                if (&sweep_word)
                    sweep <= 1'b0;
            end else if (offer_sweep & ~cross_valid) begin
                sweep <= 1'b1;
            end
            if (cross_valid)
                slot <= slot + 1'b1;
        end
    end

    // Design under test
    logic        mem_enable;
    logic        mem_write;
    logic [9:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_rdata;
    logic        final_valid;
    logic [11:0] final_slot;
    logic [15:0] final_count_a;
    logic [15:0] final_count_b;

    bank_updater #(
        .PAIR      (PAIR),
        .HALF      (HALF),
        .TRANSPORT (TRANSPORT)
    ) u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cross_valid   (cross_valid),
        .cross_slot    (cross_slot),
        .cross_counted (offer_counted),
        .cross_empty   (offer_empty),
        .cross_last    (offer_last),
        .sweep         (sweep),
        .sweep_addr    (10'(sweep_word)),
        .mem_enable    (mem_enable),
        .mem_write     (mem_write),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_rdata     (mem_rdata),
        .final_valid   (final_valid),
        .final_slot    (final_slot),
        .final_count_a (final_count_a),
        .final_count_b (final_count_b)
    );

    // SRAM stand-in: read data one edge after the access, held until the next read
    logic [WORDS-1:0][63:0]  memory;
    logic [ADDRESS_BITS-1:0] word;

    assign word = mem_addr[ADDRESS_BITS-1:0];

    always_ff @(posedge clk) begin
        if (mem_enable && !mem_write)
            mem_rdata <= memory[word];
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_memory
        always_ff @(posedge clk) begin
            if (init)
                memory[w] <= initial_word[w];
            else if (mem_enable && mem_write && word == w)
                memory[w] <= mem_wdata;
        end
    end

    // Tracked field, chosen freely at the start and then held
    logic [ADDRESS_BITS:0] tracked_slot;
    logic                  tracked_group;
    logic [15:0]           memory_field;
    logic [15:0]           initial_field;
    logic [15:0]           final_field;

    always_ff @(posedge clk) begin
        if (init) begin
            tracked_slot  <= offer_tracked_slot;
            tracked_group <= offer_tracked_group;
        end
    end

    assign memory_field  = memory[tracked_slot[ADDRESS_BITS:1]][32*tracked_slot[0] + 16*tracked_group +: 16];
    assign initial_field = initial_word[offer_tracked_slot[ADDRESS_BITS:1]]
                                       [32*offer_tracked_slot[0] + 16*offer_tracked_group +: 16];
    assign final_field   = tracked_group ? final_count_b : final_count_a;

    // Counting model of the tracked field, updated when a crossing is popped
    logic        taken;
    logic        tracked_hit;
    logic        increment;
    logic [15:0] count;
    logic [15:0] model;

    assign taken       = cross_valid & (slot[ADDRESS_BITS+1] == 1'(HALF));
    assign tracked_hit = taken & (slot[ADDRESS_BITS:0] == tracked_slot);
    assign increment   = offer_counted & offer_empty[2*PAIR + 32'(tracked_group)];
    assign count       = (increment && model != 16'hFFFF) ? model + 16'd1 : model;

    always_ff @(posedge clk) begin
        if (init)
            model <= initial_field;
        else if (sweep)
            model <= '0;
        else if (tracked_hit)
            model <= offer_last ? 16'd0 : count;
    end

    // Expected final counts, dropped like the crossings in flight when a sweep starts
    logic [LATENCY-1:0] expect_valid;
    logic [LATENCY-1:0] expect_tracked;
    logic [11:0]        expect_slot  [LATENCY];
    logic [15:0]        expect_count [LATENCY];
    logic [LATENCY:0]   tracked_history;

    always_ff @(posedge clk) begin
        if (init) begin
            expect_valid    <= '0;
            tracked_history <= '0;
        end else begin
            expect_valid[0]   <= taken & offer_last;
            expect_tracked[0] <= tracked_hit;
            expect_slot[0]    <= cross_slot;
            expect_count[0]   <= count;
            for (int k = 1; k < LATENCY; k++) begin
                expect_valid[k]   <= expect_valid[k-1] & ~sweep;
                expect_tracked[k] <= expect_tracked[k-1];
                expect_slot[k]    <= expect_slot[k-1];
                expect_count[k]   <= expect_count[k-1];
            end
            tracked_history <= {tracked_history[LATENCY-1:0], tracked_hit};
        end
    end

    // Checks
    always_comb begin
        if (!init) begin
            assert (final_valid == expect_valid[LATENCY-1]);
            if (final_valid) begin
                assert (final_slot == expect_slot[LATENCY-1]);
                if (expect_tracked[LATENCY-1])
                    assert (final_field == expect_count[LATENCY-1]);
            end
            if (mem_enable)
                assert (mem_addr[9:ADDRESS_BITS] == '0);
            if (tracked_history == '0 && !sweep)
                assert (memory_field == model);
        end
    end

    // Reachability: last-orbit crossings back to back on one word, a saturated count
    always_comb begin
        if (!init) begin
            cover (final_valid && expect_valid[LATENCY-3] && final_slot[0] == 1'b0);
            cover (final_valid && expect_tracked[LATENCY-1] && final_field == 16'hFFFF && offer_counted);
        end
    end

endmodule
