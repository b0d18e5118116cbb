// Result stream of a section. We start once both pairs have written their last word, send
// the header and then read the four result SRAMs in stream order, one word per cycle while
// the output FIFO has room for every read in flight. The newest word read is held back until
// its successor arrives, so at an overrun it can still leave as the final word.
module stream_reader (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_mode,
    input  logic [1:0]           write_valid,
    input  logic [1:0]           write_half,
    input  logic [1:0][9:0]      write_addr,
    input  logic [1:0][63:0]     write_data,
    input  logic [1:0]           section_done,
    input  logic [31:0]          conv_section,
    input  logic [3:0]           conv_section_log2,
    input  logic [1:0]           conv_flags,
    input  logic                 last_orbit_start,
    output logic [3:0]           mem_enable,
    output logic [3:0]           mem_write,
    output logic [3:0][9:0]      mem_addr,
    output logic [3:0][63:0]     mem_wdata,
    input  logic [3:0][63:0]     mem_rdata,
    output logic                 out_valid,
    output logic [63:0]          out_data,
    output logic                 out_last,
    input  logic [2:0]           out_space,
    output logic                 set_overrun
);

    localparam logic [9:0] LAST_WORD_HALF_0 = 10'd1023;
    localparam logic [9:0] LAST_WORD_HALF_1 = 10'd757;

    // Both pairs done
    logic [1:0] done;
    logic       start;
    logic       streaming;
    logic       closing;

    assign start = (&(done | section_done)) & ~streaming & ~closing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= '0;
        end else if (start || last_orbit_start) begin
            done <= '0;
        end else begin
            done <= done | section_done;
        end
    end

    // Clock gate
    logic gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | streaming | closing),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // Read order: half, then word, then pair
    logic       all_issued;
    logic       read_half;
    logic [9:0] read_word;
    logic       read_pair;
    logic       read_last;
    logic       issue;
    logic       flight_1;
    logic       flight_2;
    logic       overrun;

    assign read_last = read_half & read_pair & (read_word == LAST_WORD_HALF_1);
    assign issue     = streaming & ~all_issued & ~overrun & (out_space > 3'(flight_1) + 3'(flight_2));
    assign overrun   = streaming & last_orbit_start;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            all_issued <= 1'b0;
            read_half  <= 1'b0;
            read_word  <= '0;
            read_pair  <= 1'b0;
        end else if (start) begin
            all_issued <= 1'b0;
            read_half  <= 1'b0;
            read_word  <= '0;
            read_pair  <= 1'b0;
        end else if (issue) begin
            all_issued <= read_last;
            read_pair  <= ~read_pair;
            if (read_pair) begin
                if (!read_half && read_word == LAST_WORD_HALF_0) begin
                    read_half <= 1'b1;
                    read_word <= '0;
                end else begin
                    read_word <= read_word + 10'd1;
                end
            end
        end
    end

    // SRAM ports, writer requests first
    logic [1:0] read_select;

    assign read_select = {read_pair, read_half};

    for (genvar q = 0; q < 4; q++) begin : g_port
        logic writing;

        assign writing       = write_valid[q/2] & (write_half[q/2] == q[0]);
        assign mem_enable[q] = writing | (issue & (read_select == 2'(q)));
        assign mem_write[q]  = writing;
        assign mem_addr[q]   = writing ? write_addr[q/2] : read_word;
        assign mem_wdata[q]  = write_data[q/2];
    end

    // Reads in flight, SRAM data captured with no logic in front
    logic [1:0]       select_1;
    logic [1:0]       select_2;
    logic             last_1;
    logic             last_2;
    logic [3:0][63:0] read_data;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_1  <= 1'b0;
            flight_2  <= 1'b0;
            select_1  <= '0;
            select_2  <= '0;
            last_1    <= 1'b0;
            last_2    <= 1'b0;
            read_data <= '0;
        end else begin
            flight_1  <= issue;
            flight_2  <= flight_1 & ~overrun;
            select_1  <= read_select;
            select_2  <= select_1;
            last_1    <= read_last;
            last_2    <= last_1;
            read_data <= mem_rdata;
        end
    end

    // Held word and push
    logic returning;
    logic [63:0] held;

    assign returning   = flight_2 & ~overrun;
    assign out_valid   = returning | (closing & (out_space != 3'd0));
    assign out_data    = held;
    assign out_last    = closing;
    assign set_overrun = overrun;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            streaming <= 1'b0;
            closing   <= 1'b0;
            held      <= '0;
        end else begin
            if (start) begin
                streaming <= 1'b1;
                held      <= {26'd0, conv_flags, conv_section_log2, conv_section};
            end else if (returning) begin
                held <= read_data[select_2];
            end

            if (overrun || (returning && last_2)) begin
                streaming <= 1'b0;
                closing   <= 1'b1;
            end else if (out_valid && closing) begin
                closing <= 1'b0;
            end
        end
    end

    // The credit check leaves room for every push, and writes never meet a stream read.
    // Both hold in reset as well, so the checks need no disable.
    assert property (@(posedge clk) !(out_valid && out_space == 3'd0));
    assert property (@(posedge clk) !(issue && (mem_write[read_select])));

endmodule
