// Flow state of 512 flows in four SRAM banks (bank = flow[1:0], row = flow[8:2]), one 64-bit word a
// flow: FLOW_PARAM in bits [63:32] and the finish tag in bits [31:0]. Every write is masked to its own
// field and lands at the end of the ALU-2 cycle, so the word read for the state register is patched
// field by field from the writes still in flight, newest first. A descriptor two slots ahead has no
// finish tag yet, and the rank unit takes it from its result register one cycle later.
// A scrub uses free read slots to raise stale finish tags to the counter or virtual time.
module pifo_flow_state (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  input_read,
    input  wire [6:0]  input_row,
    input  wire        accept_valid,
    input  wire        accept_wait,
    input  wire        accept_held,
    input  wire [6:0]  accept_ops,
    input  wire [8:0]  accept_flow,
    input  wire [61:0] accept_word,
    output reg         state_valid,
    output reg         state_held,
    output reg  [6:0]  state_ops,
    output reg  [8:0]  state_flow,
    output reg  [61:0] state_word,
    output reg  [31:0] state_param,
    output reg  [31:0] state_finish,
    output reg         state_pending,
    input  wire        operand_valid,
    input  wire [6:0]  operand_ops,
    input  wire [8:0]  operand_flow,
    input  wire [31:0] operand_data,
    input  wire        write_enable,
    input  wire        write_param_enable,
    input  wire        write_finish_enable,
    input  wire [8:0]  write_flow,
    input  wire [31:0] write_param_value,
    input  wire [31:0] write_finish_value,
    input  wire        result_param_valid,
    input  wire        result_finish_valid,
    input  wire [8:0]  result_flow,
    input  wire [31:0] result_param,
    input  wire [31:0] result_finish,
    input  wire        clearing,
    input  wire [6:0]  clear_row,
    input  wire [29:0] cycle_count,
    input  wire [29:0] virtual_time
);

    // Local reset
    reg rst;

    always @(posedge clk) begin
        rst <= ~rst_n;
    end

    localparam OP_DESC         = 0;
    localparam OP_PARAM_WRITE  = 1;
    localparam OP_FINISH_WRITE = 2;

    localparam SCRUB_SEEK  = 2'd0;
    localparam SCRUB_CHECK = 2'd1;
    localparam SCRUB_WAIT  = 2'd2;
    localparam SCRUB_WRITE = 2'd3;

    // Scrub state
    reg [8:0]  scrub_flow;
    reg [1:0]  scrub_phase;
    reg        scrub_raise;
    reg        scrub_cancel;
    reg [31:0] scrub_value;
    reg        scrub_landed;
    reg [8:0]  scrub_landed_flow;

    wire [1:0] scrub_bank = scrub_flow[1:0];
    wire       scrub_seek = (scrub_phase == SCRUB_SEEK) & ~clearing & ~rst;

    // Banks
    wire [63:0] read_data [0:3];
    wire [3:0]  reread;
    wire [3:0]  pipe_write;
    wire [3:0]  scrub_write;

    wire       clear_write = clearing & ~rst;
    wire       scrub_write_ready = (scrub_phase == SCRUB_WRITE) & scrub_raise & ~scrub_cancel;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire        read_enable;
            wire [6:0]  read_address;
            wire        bank_write;
            wire [6:0]  bank_write_address;
            wire [63:0] bank_write_data;
            wire [63:0] bank_write_mask;

            assign reread[b]      = accept_wait & (accept_flow[1:0] == b);
            assign pipe_write[b]  = write_enable & ~rst & (write_flow[1:0] == b);
            assign scrub_write[b] = scrub_write_ready & (scrub_bank == b) & ~pipe_write[b];

            // The in_data row goes straight to the address, one mux from the pins.
            assign read_enable  = input_read[b] | reread[b] | (scrub_seek & (scrub_bank == b));
            // A held word rereads its own bank only; every other bank keeps the scrub's row.
            assign read_address = input_read[b] ? input_row :
                                  reread[b] ? accept_flow[8:2] :
                                  scrub_flow[8:2];

            assign bank_write = clear_write | pipe_write[b] | scrub_write[b];

            assign bank_write_address = clear_write ? clear_row :
                                        pipe_write[b] ? write_flow[8:2] :
                                        scrub_flow[8:2];

            assign bank_write_data = clear_write ? 64'd0 :
                                     pipe_write[b] ? {write_param_value, write_finish_value} :
                                     {32'd0, scrub_value};

            assign bank_write_mask = clear_write ? {64{1'b1}} :
                                     pipe_write[b] ? {{32{write_param_enable}}, {32{write_finish_enable}}} :
                                     {32'd0, {32{1'b1}}};

            pifo_sram_128x64 u_sram (
                .clk           (clk),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (read_data[b]),
                .write_enable  (bank_write),
                .write_address (bank_write_address),
                .write_data    (bank_write_data),
                .write_mask    (bank_write_mask)
            );
        end
    endgenerate

    // Field bypass, newest first
    wire [63:0] stored = read_data[accept_flow[1:0]];

    wire state_match   = state_valid & (state_flow == accept_flow);
    wire operand_match = operand_valid & (operand_flow == accept_flow);
    wire result_match  = result_flow == accept_flow;

    wire finish_from_state   = state_match & state_ops[OP_FINISH_WRITE];
    wire finish_pending      = ~finish_from_state & operand_match & operand_ops[OP_DESC];
    wire finish_from_operand = operand_match & operand_ops[OP_FINISH_WRITE];
    wire finish_from_result  = result_match & result_finish_valid;
    wire finish_from_scrub   = scrub_landed & (scrub_landed_flow == accept_flow);

    wire param_from_state   = state_match & state_ops[OP_PARAM_WRITE];
    wire param_from_operand = operand_match & operand_ops[OP_PARAM_WRITE];
    wire param_from_result  = result_match & result_param_valid;

    wire [31:0] finish_bypass = finish_from_state ? state_word[31:0] :
                                finish_from_operand ? operand_data :
                                finish_from_result ? result_finish :
                                finish_from_scrub ? scrub_value :
                                stored[31:0];

    wire [31:0] param_bypass = param_from_state ? state_word[31:0] :
                               param_from_operand ? operand_data :
                               param_from_result ? result_param :
                               stored[63:32];

    // State register
    wire advance = accept_valid & ~accept_wait;

    always @(posedge clk) begin
        if (rst) begin
            state_valid <= 1'b0;
        end else begin
            state_valid <= advance;
        end
    end

    wire state_clk;

    pifo_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        state_held    <= accept_held;
        state_ops     <= accept_ops;
        state_flow    <= accept_flow;
        state_word    <= accept_word;
        state_param   <= param_bypass;
        state_finish  <= finish_bypass;
        state_pending <= finish_pending;
    end

    // Finish-tag scrub
    // A scrub write is dropped when any access to its flow was in the pipeline between the scrub
    // read and the write, because that access may have written a later tag.
    wire bank_taken = input_read[scrub_bank] | reread[scrub_bank];

    wire scrub_match = (accept_valid & (|accept_ops[4:0]) & (accept_flow == scrub_flow)) |
                       (state_valid & (|state_ops[4:0]) & (state_flow == scrub_flow)) |
                       (operand_valid & (|operand_ops[4:0]) & (operand_flow == scrub_flow));

    // A deadline flow's tag is raised to {1, T} and a fair-queuing flow's to {2, V} when it is of
    // another class or earlier within the class. Strict-priority flows keep their tags.
    wire [63:0] scrub_word = read_data[scrub_bank];
    wire [1:0]  scrub_kind = scrub_word[63:62];
    wire [31:0] scrub_tag = scrub_word[31:0];
    wire        scrub_deadline = scrub_kind == 2'd1;
    wire        scrub_priority = scrub_kind == 2'd2;
    wire [31:0] scrub_floor = scrub_deadline ? {2'd1, cycle_count} : {2'd2, virtual_time};
    wire        scrub_half = scrub_floor[29] ~^ scrub_tag[29];
    wire        scrub_above = scrub_floor[28:0] > scrub_tag[28:0];
    wire        scrub_equal = scrub_floor[28:0] == scrub_tag[28:0];
    wire        scrub_ahead = scrub_half ? scrub_above : ~(scrub_above | scrub_equal);
    wire        scrub_other = scrub_tag[31:30] != scrub_floor[31:30];
    wire        scrub_later = ~scrub_priority & (scrub_other | scrub_ahead);

    always @(posedge clk) begin
        if (rst) begin
            scrub_flow   <= 9'd0;
            scrub_phase  <= SCRUB_SEEK;
            scrub_raise  <= 1'b0;
            scrub_cancel <= 1'b0;
        end else begin
            case (scrub_phase)
                SCRUB_SEEK: begin
                    if (scrub_seek & ~bank_taken) begin
                        scrub_phase  <= SCRUB_CHECK;
                        scrub_cancel <= scrub_match;
                    end
                end
                SCRUB_CHECK: begin
                    scrub_phase  <= SCRUB_WAIT;
                    scrub_raise  <= scrub_later;
                    scrub_cancel <= scrub_cancel | scrub_match;
                end
                SCRUB_WAIT: begin
                    scrub_phase  <= SCRUB_WRITE;
                    scrub_cancel <= scrub_cancel | scrub_match;
                end
                default: begin
                    scrub_phase <= SCRUB_SEEK;
                    scrub_flow  <= scrub_flow + 9'd1;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (scrub_phase == SCRUB_CHECK) begin
            scrub_value <= scrub_floor;
        end
    end

    // A scrub write can meet a read of its row from in_data. The word read then goes through the
    // bypass like any other write in flight, so the macro's output on that collision is never used.
    always @(posedge clk) begin
        if (rst) begin
            scrub_landed <= 1'b0;
        end else begin
            scrub_landed <= |scrub_write;
        end
    end

    always @(posedge clk) begin
        if (|scrub_write) begin
            scrub_landed_flow <= scrub_flow;
        end
    end

endmodule
