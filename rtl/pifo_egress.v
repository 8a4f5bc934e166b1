// Credit counter, dequeue and the output stage. The output register and a skid entry form the
// two-entry output queue, and read replies wait in their own queue of four and go out ahead of any
// waiting descriptor. The array is dequeued from the registered occupancy of the output queue, so
// out_ready reaches only the output-stage registers beside its pin, never the array.
module pifo_egress (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_n,
    input  wire        credit,
    input  wire        out_ready,
    output wire        out_valid,
    output wire [63:0] out_data,
    input  wire        head_valid,
    input  wire [63:0] head_entry,
    output wire        deq,
    input  wire        reply_valid,
    input  wire [13:0] reply_address,
    input  wire [7:0]  reply_tag,
    input  wire [31:0] reply_data,
    output reg         reply_taken,
    output wire [8:0]  departure_flow,
    input  wire        departure_fair,
    output reg         departure_valid,
    output reg  [31:0] departure_rank,
    output reg         departed_pulse,
    output wire        credit_lost,
    output wire [7:0]  credit_count
);

    // Credit counter
    reg       credit_q;
    reg [7:0] credit_count_q;

    always @(posedge clk) begin
        credit_q <= credit & ~rst;
    end

    wire credit_full = credit_count_q == 8'd255;
    wire credit_add  = credit_q & ~credit_full;

    assign credit_lost = credit_q & credit_full;

    always @(posedge clk) begin
        if (rst) begin
            credit_count_q <= 8'd0;
        end else begin
            credit_count_q <= credit_count_q + {7'd0, credit_add} - {7'd0, deq};
        end
    end

    assign credit_count = credit_count_q;

    // Dequeue by registered occupancy
    reg        output_valid_q;
    reg [63:0] output_data_q;
    reg [1:0]  output_rank_high_q;
    reg        skid_valid_q;
    reg [63:0] skid_entry_q;

    assign deq = ~rst & (credit_count_q != 8'd0) & head_valid & ~(output_valid_q & skid_valid_q);

    // Reply queue
    reg [53:0] reply_entry [0:3];
    reg [1:0]  reply_head_q;
    reg [1:0]  reply_tail_q;
    reg [2:0]  reply_count_q;

    wire reply_waiting = reply_count_q != 3'd0;

    // Output queue
    wire output_free = ~output_valid_q | out_ready;
    wire take_reply  = output_free & reply_waiting;
    wire take_skid   = output_free & ~reply_waiting & skid_valid_q;
    wire take_head   = output_free & ~reply_waiting & ~skid_valid_q & deq;
    wire head_to_skid = deq & ~take_head;

    wire [53:0] reply_word = reply_entry[reply_head_q];

    always @(posedge clk) begin
        if (rst) begin
            reply_head_q  <= 2'd0;
            reply_tail_q  <= 2'd0;
            reply_count_q <= 3'd0;
            reply_taken   <= 1'b0;
        end else begin
            if (reply_valid) begin
                reply_tail_q <= reply_tail_q + 2'd1;
            end
            if (take_reply) begin
                reply_head_q <= reply_head_q + 2'd1;
            end
            reply_count_q <= reply_count_q + {2'd0, reply_valid} - {2'd0, take_reply};
            reply_taken   <= take_reply;
        end
    end

    always @(posedge clk) begin
        if (reply_valid) begin
            reply_entry[reply_tail_q] <= {reply_address, reply_tag, reply_data};
        end
    end

    // Output register
    // out_valid falls the cycle after rst_n is first sampled low, before the registered reset.
    always @(posedge clk) begin
        if (~rst_n | rst) begin
            output_valid_q <= 1'b0;
        end else if (output_free) begin
            output_valid_q <= reply_waiting | skid_valid_q | deq;
        end
    end

    always @(posedge clk) begin
        if (take_reply) begin
            output_data_q <= {2'b10, reply_word[53:40], reply_word[39:32], 8'd0, reply_word[31:0]};
        end else if (take_skid) begin
            output_data_q      <= {2'b00, skid_entry_q[31:0], skid_entry_q[61:32]};
            output_rank_high_q <= skid_entry_q[63:62];
        end else if (take_head) begin
            output_data_q      <= {2'b00, head_entry[31:0], head_entry[61:32]};
            output_rank_high_q <= head_entry[63:62];
        end
    end

    // Skid entry
    always @(posedge clk) begin
        if (rst) begin
            skid_valid_q <= 1'b0;
        end else if (take_skid) begin
            skid_valid_q <= deq;
        end else if (head_to_skid) begin
            skid_valid_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (head_to_skid) begin
            skid_entry_q <= head_entry;
        end
    end

    assign out_valid = output_valid_q;
    assign out_data  = output_data_q;

    // Departures for DEPARTED and virtual time
    wire departure = output_valid_q & out_ready & ~output_data_q[63];

    assign departure_flow = output_data_q[61:53];

    always @(posedge clk) begin
        if (rst) begin
            departure_valid <= 1'b0;
            departed_pulse  <= 1'b0;
        end else begin
            departure_valid <= departure & departure_fair;
            departed_pulse  <= departure;
        end
    end

    always @(posedge clk) begin
        departure_rank <= {output_rank_high_q, output_data_q[29:0]};
    end

endmodule
