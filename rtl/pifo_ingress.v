// Input register and admission. A word is taken when in_valid meets the registered in_ready, and the
// flow-state bank it needs is read from in_data in that same cycle. A flow access that follows a
// descriptor of the same flow in the pipeline slot right ahead of it is held one cycle in the input
// register and rereads its bank, so that the descriptor's finish tag is ready for it. After reset the
// flow state is cleared, four flows a cycle, before the first word is taken.
module pifo_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire        room,
    input  wire        reply_taken,
    output wire        desc_accepted,
    output wire [3:0]  input_read,
    output wire [6:0]  input_row,
    output wire        accept_valid,
    output wire        accept_wait,
    output wire        accept_held,
    output wire [6:0]  accept_ops,
    output wire [8:0]  accept_flow,
    output wire [61:0] accept_word,
    output reg         accepted_pulse,
    output reg         reserved_pulse,
    output wire        clearing,
    output wire [6:0]  clear_row
);

    // Local reset
    reg rst;

    always @(posedge clk) begin
        rst <= ~rst_n;
    end

    localparam OP_DESC         = 0;
    localparam OP_PARAM_WRITE  = 1;
    localparam OP_FINISH_WRITE = 2;
    localparam OP_PARAM_READ   = 3;
    localparam OP_FINISH_READ  = 4;
    localparam OP_REG_WRITE    = 5;
    localparam OP_REG_READ     = 6;

    reg ready_q;

    wire accept = in_valid & ready_q;

    // Word decode
    wire in_desc     = in_data[63:62] == 2'b00;
    wire in_write    = in_data[63:62] == 2'b01;
    wire in_read     = in_data[63:62] == 2'b10;
    wire in_reserved = in_data[63:62] == 2'b11;
    wire in_flow_address = in_data[61:58] == 4'd0;
    wire in_finish_address = in_data[57];
    wire in_flow_access = in_desc | ((in_write | in_read) & in_flow_address);

    wire [8:0] in_flow = in_desc ? in_data[61:53] : in_data[56:48];

    wire [6:0] in_ops;
    assign in_ops[OP_DESC]         = in_desc;
    assign in_ops[OP_PARAM_WRITE]  = in_write & in_flow_address & ~in_finish_address;
    assign in_ops[OP_FINISH_WRITE] = in_write & in_flow_address & in_finish_address;
    assign in_ops[OP_PARAM_READ]   = in_read & in_flow_address & ~in_finish_address;
    assign in_ops[OP_FINISH_READ]  = in_read & in_flow_address & in_finish_address;
    assign in_ops[OP_REG_WRITE]    = in_write & ~in_flow_address;
    assign in_ops[OP_REG_READ]     = in_read & ~in_flow_address;

    // Flow-state read from in_data
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank_select
            assign input_read[b] = accept & in_flow_access & (in_flow[1:0] == b);
        end
    endgenerate

    assign input_row = in_flow[8:2];
    assign desc_accepted = accept & in_desc;

    // Same-flow hold against the word in the slot ahead
    reg        valid_q;
    reg        wait_q;
    reg        held_q;
    reg [6:0]  ops_q;
    reg [8:0]  flow_q;
    reg [61:0] word_q;

    wire hold = accept & in_flow_access & valid_q & ops_q[OP_DESC] & (in_flow == flow_q);

    // Input register
    always @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
            wait_q  <= 1'b0;
            held_q  <= 1'b0;
        end else if (accept) begin
            valid_q <= 1'b1;
            wait_q  <= hold;
            held_q  <= hold;
        end else begin
            valid_q <= wait_q;
            wait_q  <= 1'b0;
        end
    end

    wire word_clk;

    pifo_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        ops_q  <= in_ops;
        flow_q <= in_flow;
        word_q <= in_data[61:0];
    end

    assign accept_valid = valid_q;
    assign accept_wait  = wait_q;
    assign accept_held  = held_q;
    assign accept_ops   = ops_q;
    assign accept_flow  = flow_q;
    assign accept_word  = word_q;

    // Counter pulses
    always @(posedge clk) begin
        if (rst) begin
            accepted_pulse <= 1'b0;
            reserved_pulse <= 1'b0;
        end else begin
            accepted_pulse <= accept & in_desc;
            reserved_pulse <= accept & in_reserved;
        end
    end

    // Flow-state clear after reset
    reg       clearing_q;
    reg [6:0] clear_row_q;

    always @(posedge clk) begin
        if (rst) begin
            clearing_q  <= 1'b1;
            clear_row_q <= 7'd0;
        end else if (clearing_q) begin
            clear_row_q <= clear_row_q + 7'd1;
            if (clear_row_q == 7'd127) begin
                clearing_q <= 1'b0;
            end
        end
    end

    assign clearing  = clearing_q;
    assign clear_row = clear_row_q;

    wire clear_busy = clearing_q & (clear_row_q != 7'd127);

    // Scrub bubble after 512 busy cycles of one bank
    wire [3:0] bank_busy;
    wire [3:0] bank_saturated;

    generate
        for (b = 0; b < 4; b = b + 1) begin : busy_counter
            reg [8:0] count_q;

            assign bank_busy[b] = input_read[b] | (wait_q & (flow_q[1:0] == b));
            assign bank_saturated[b] = bank_busy[b] & (count_q == 9'd511);

            always @(posedge clk) begin
                if (rst | ~bank_busy[b]) begin
                    count_q <= 9'd0;
                end else if (count_q != 9'd511) begin
                    count_q <= count_q + 9'd1;
                end
            end
        end
    endgenerate

    wire bubble = |bank_saturated;

    // Reads waiting or in flight
    reg  [2:0] reads_q;
    wire [2:0] reads_next = reads_q + {2'd0, accept & in_read} - {2'd0, reply_taken};

    always @(posedge clk) begin
        if (rst) begin
            reads_q <= 3'd0;
        end else begin
            reads_q <= reads_next;
        end
    end

    // in_ready falls the cycle after rst_n is first sampled low, before the registered reset.
    always @(posedge clk) begin
        ready_q <= rst_n & ~rst & ~clear_busy & ~hold & ~bubble & room & (reads_next != 3'd4);
    end

    assign in_ready = ready_q;

endmodule
