// Crossing sequencer. We pop one FIFO entry on every second cycle and hand it to the bank
// updaters while a section is counted. A restart (reset, lost or relocked entry) sweeps all
// counter words to zero and then waits for the next slot-0 entry, which starts a section of
// 2^N orbits. The last orbit's slot-0 entry takes the snapshot for the conversion.
module sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_rst_n,
    input  logic        scan_mode,

    input  logic        fifo_empty,
    input  logic [19:0] fifo_rdata,
    output logic        fifo_read,

    input  logic [3:0]  section_log2,
    input  logic        config_event,

    output logic        cross_valid,
    output logic [11:0] cross_slot,
    output logic        cross_counted,
    output logic [3:0]  cross_empty,
    output logic        cross_last,
    output logic        sweep,
    output logic [9:0]  sweep_addr,

    output logic        last_orbit_start,
    output logic        last_orbit,
    output logic [3:0]  conv_section_log2,
    output logic [31:0] conv_section,
    output logic [1:0]  conv_flags,

    output logic [31:0] section_number,
    output logic [31:0] crossings,
    output logic        counting,
    output logic        set_overflow,
    output logic        set_bcn_error
);

    typedef enum logic [1:0] {
        SWEEP = 2'd0,
        WAIT  = 2'd1,
        COUNT = 2'd2
    } state_t;

    // Entry fields
    logic entry_lost;
    logic entry_relock;
    logic entry_orbit_start;

    assign entry_lost        = fifo_rdata[19];
    assign entry_relock      = fifo_rdata[18];
    assign cross_slot        = fifo_rdata[17:6];
    assign entry_orbit_start = fifo_rdata[5];
    assign cross_counted     = fifo_rdata[4];
    assign cross_empty       = fifo_rdata[3:0];

    // Pop phase
    logic phase;
    logic pop;
    logic restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    assign pop       = ~phase & ~fifo_empty;
    assign fifo_read = pop;
    assign restart   = pop & (entry_lost | entry_relock);

    // Section decisions on the popped entry
    state_t state;
    logic   next_is_last;
    logic   orbit_boundary;
    logic   section_start;

    assign orbit_boundary   = pop & ~restart & entry_orbit_start;
    assign section_start    = orbit_boundary & (state == WAIT || (state == COUNT && last_orbit));
    assign last_orbit_start = orbit_boundary & (state == COUNT) & next_is_last;

    assign cross_valid = pop & ~restart & (state == COUNT || (state == WAIT && entry_orbit_start));
    assign cross_last  = entry_orbit_start ? next_is_last : last_orbit;

    assign sweep    = (state == SWEEP);
    assign counting = (state == COUNT);

    // Sweep, orbit count and section length, restarted by the link reset
    logic [14:0] orbit;
    logic [3:0]  section_length;
    logic [14:0] penultimate_orbit;

    assign penultimate_orbit = 15'((17'd1 << section_length) - 17'd2);

    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            state          <= SWEEP;
            sweep_addr     <= '0;
            orbit          <= '0;
            section_length <= '0;
            last_orbit     <= 1'b0;
            next_is_last   <= 1'b0;
        end else begin
            if (sweep)
                sweep_addr <= sweep_addr + 10'd1;

            if (restart)
                state <= SWEEP;
            else if (sweep && &sweep_addr)
                state <= WAIT;
            else if (section_start)
                state <= COUNT;

            if (section_start) begin
                orbit          <= '0;
                section_length <= section_log2;
            end else if (orbit_boundary) begin
                orbit <= orbit + 15'd1;
            end

            if (restart || section_start)
                last_orbit <= 1'b0;
            else if (last_orbit_start)
                last_orbit <= 1'b1;

            // Settles one cycle after a pop, before the next pop can use it
            next_is_last <= counting & ~last_orbit & (orbit == penultimate_orbit);
        end
    end

    // Section flags
    logic bcn_error;
    logic config_changed;
    logic bcn_error_next;
    logic config_changed_next;

    assign set_overflow  = pop & entry_lost;
    assign set_bcn_error = cross_valid & ~cross_counted;

    assign bcn_error_next      = section_start ? ~cross_counted : bcn_error | set_bcn_error;
    assign config_changed_next = section_start ? config_event : config_changed | (config_event & counting);

    // Section and crossing counters. The next section number is kept ready in a register, so
    // that no adder follows the section start decode; sections start at least an orbit apart.
    logic        section_started;
    logic [31:0] section_following;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            section_started   <= 1'b0;
            section_number    <= '0;
            section_following <= 32'd1;
            crossings         <= '0;
            bcn_error         <= 1'b0;
            config_changed    <= 1'b0;
        end else begin
            if (section_start) begin
                section_started <= 1'b1;
                if (section_started)
                    section_number <= section_following;
            end
            section_following <= section_number + 32'd1;
            if (pop)
                crossings <= crossings + 32'd1;
            bcn_error      <= bcn_error_next;
            config_changed <= config_changed_next;
        end
    end

    // Conversion snapshot, clocked only at the last orbit's start
    logic snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (last_orbit_start),
        .test_enable (scan_mode),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            conv_section_log2 <= '0;
            conv_section      <= '0;
        end else begin
            conv_section_log2 <= section_length;
            conv_section      <= section_number;
        end
    end

    // The header flags keep collecting through the last orbit, so they cover every entry of
    // the section, and hold from the next section's start until the following last orbit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            conv_flags <= '0;
        end else if (last_orbit_start) begin
            conv_flags <= {config_changed_next, bcn_error_next};
        end else if (last_orbit && !section_start && !restart) begin
            conv_flags <= conv_flags | {config_event, set_bcn_error};
        end
    end

endmodule
