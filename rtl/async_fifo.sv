// Asynchronous FIFO with Gray-coded pointers. The storage flops sit in the write domain, and the
// read side selects the head with its own binary pointer once the synchronized write pointer
// shows that the entry is there.
module async_fifo #(
    parameter int WIDTH = 20,
    parameter int DEPTH = 8
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             write,
    input  logic [WIDTH-1:0] wdata,
    output logic             full,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             read,
    output logic [WIDTH-1:0] rdata,
    output logic             empty
);

    localparam int INDEX_BITS = $clog2(DEPTH);

    logic [INDEX_BITS:0] write_binary;
    logic [INDEX_BITS:0] write_next;
    logic [INDEX_BITS:0] write_gray;
    logic [INDEX_BITS:0] write_gray_sync;
    logic [INDEX_BITS:0] read_binary;
    logic [INDEX_BITS:0] read_next;
    logic [INDEX_BITS:0] read_gray;
    logic [INDEX_BITS:0] read_gray_sync;
    logic [WIDTH-1:0]    storage [DEPTH];

    // Write side

    assign write_next = write_binary + 1'b1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write) begin
            write_binary <= write_next;
            write_gray   <= write_next ^ (write_next >> 1);
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_storage
        always_ff @(posedge wr_clk or negedge wr_rst_n) begin
            if (!wr_rst_n)
                storage[i] <= '0;
            else if (write && write_binary[INDEX_BITS-1:0] == i)
                storage[i] <= wdata;
        end
    end

    sync_bit #(
        .WIDTH (INDEX_BITS + 1)
    ) u_read_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    // Full when the pointers differ in exactly the two top Gray bits
    assign full = (write_gray == {~read_gray_sync[INDEX_BITS:INDEX_BITS-1], read_gray_sync[INDEX_BITS-2:0]});

    // Read side

    assign read_next = read_binary + 1'b1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read) begin
            read_binary <= read_next;
            read_gray   <= read_next ^ (read_next >> 1);
        end
    end

    sync_bit #(
        .WIDTH (INDEX_BITS + 1)
    ) u_write_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    assign empty = (read_gray == write_gray_sync);
    assign rdata = storage[read_binary[INDEX_BITS-1:0]];

    assert property (@(posedge rd_clk) !(read && empty));
    assert property (@(posedge wr_clk) !(write && full));

endmodule
