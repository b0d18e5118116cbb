// Output FIFO of the result link. The head entry sits in the port flops and the others
// queue behind it. res_ready arrives late in the cycle, so it only drives selects and
// pointers here.
module output_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        push,
    input  logic [63:0] push_data,
    input  logic        push_last,
    output logic [2:0]  space,
    output logic [63:0] res_data,
    output logic        res_valid,
    output logic        res_last,
    input  logic        res_ready
);

    localparam int QUEUE_DEPTH = 3;

    // Queue behind the head
    logic [QUEUE_DEPTH-1:0][64:0] queue;
    logic [1:0]                   write_pointer;
    logic [1:0]                   read_pointer;
    logic [1:0]                   queued;
    logic                         pop;
    logic                         head_free;
    logic                         to_queue;
    logic                         from_queue;

    assign pop        = res_valid & res_ready;
    assign head_free  = ~res_valid | pop;
    assign from_queue = head_free & (queued != 2'd0);
    assign to_queue   = push & ~(head_free & (queued == 2'd0));
    assign space      = 3'd4 - 3'(res_valid) - 3'(queued);

    function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
        return (pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue         <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            queued        <= '0;
        end else begin
            // Storing every push keeps res_ready off the queue's enables. The entry at the
            // write pointer is free whenever a push is allowed, and only a queued push claims it.
            if (push) begin
                queue[write_pointer] <= {push_last, push_data};
            end
            if (to_queue) begin
                write_pointer <= next_pointer(write_pointer);
            end
            if (from_queue) begin
                read_pointer <= next_pointer(read_pointer);
            end
            queued <= queued + 2'(to_queue) - 2'(from_queue);
        end
    end

    // Head in the port flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data  <= '0;
            res_last  <= 1'b0;
        end else if (head_free) begin
            if (from_queue) begin
                res_valid <= 1'b1;
                {res_last, res_data} <= queue[read_pointer];
            end else begin
                res_valid <= push;
                {res_last, res_data} <= {push_last, push_data};
            end
        end
    end

    assert property (@(posedge clk) !(push && space == 3'd0));

endmodule
