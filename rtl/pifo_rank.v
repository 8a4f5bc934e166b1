// Rank and finish-tag ALUs, the cycle counter T and virtual time V. ALU 1 forms the base by the flow's
// kind, with the class in its top two bits, and the product length x cost; ALU 2 is one compare
// within the class that picks the later of base and finish tag as the rank, with both candidate
// finish tags added in parallel. The new finish tag goes to the SRAM and to the result register,
// from which the next same-flow access takes it in ALU 1. Register writes to CYCLE and VTIME land
// at the end of the ALU-2 cycle, four cycles after acceptance.
module pifo_rank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        state_valid,
    input  wire        state_held,
    input  wire [6:0]  state_ops,
    input  wire [8:0]  state_flow,
    input  wire [61:0] state_word,
    input  wire [31:0] state_param,
    input  wire [31:0] state_finish,
    input  wire        state_pending,
    input  wire [31:0] register_data,
    output reg         operand_valid,
    output reg  [6:0]  operand_ops,
    output reg  [8:0]  operand_flow,
    output reg  [31:0] operand_data,
    output wire        write_enable,
    output wire        write_param_enable,
    output wire        write_finish_enable,
    output wire [31:0] write_param_value,
    output wire [31:0] write_finish_value,
    output reg         result_param_valid,
    output reg         result_finish_valid,
    output reg  [8:0]  result_flow,
    output reg  [31:0] result_param,
    output reg  [31:0] result_finish,
    output wire        desc_valid,
    output wire [31:0] desc_rank,
    output wire [31:0] desc_base,
    output wire [31:0] desc_finish,
    output wire [31:0] desc_payload,
    output wire        reply_valid,
    output wire [13:0] reply_address,
    output wire [7:0]  reply_tag,
    output wire [31:0] reply_data,
    input  wire        departure_valid,
    input  wire [29:0] departure_time,
    input  wire        deadline_valid,
    input  wire [29:0] deadline_time,
    output wire [31:0] cycle_count,
    output wire [29:0] virtual_time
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

    localparam [13:0] ADDRESS_CYCLE = 14'h1000;
    localparam [13:0] ADDRESS_VTIME = 14'h1001;

    localparam [1:0] CLASS_PRIORITY = 2'd0;
    localparam [1:0] CLASS_DEADLINE = 2'd1;
    localparam [1:0] CLASS_FAIR     = 2'd2;

    reg [31:0] cycle_q;
    reg [29:0] vtime_q;

    // ALU 1
    wire [1:0]  kind   = state_param[31:30];
    wire [15:0] cost   = state_param[29:14];
    wire [13:0] param  = state_param[13:0];
    wire [13:0] length = state_word[29:16];

    wire [29:0] product = length * cost;
    wire        product_small = product[29:12] == 18'd0;
    wire [17:0] increment = product_small ? 18'd1 : product[29:12];

    // T(a) is two cycles behind ALU 1, three for a held descriptor. T does not step while it is
    // stopped, so the lag counts only the steps it made since then, from the stop history.
    reg  [2:0]  hold_history;
    wire [1:0]  recent_steps = {1'b0, ~hold_history[0]} + {1'b0, ~hold_history[1]};
    wire [1:0]  accept_steps = recent_steps + {1'b0, state_held & ~hold_history[2]};
    wire [29:0] accept_lag = 30'd0 - {28'd0, accept_steps};
    wire [29:0] deadline_time_base = cycle_q[29:0] + {16'd0, param} + accept_lag;

    wire [31:0] base = (kind == 2'd1) ? {CLASS_DEADLINE, deadline_time_base} :
                       (kind == 2'd2) ? {CLASS_PRIORITY, 16'd0, param} :
                       {CLASS_FAIR, vtime_q};

    wire [31:0] finish = state_pending ? result_finish : state_finish;

    wire [31:0] read_value = state_ops[OP_FINISH_READ] ? finish :
                             state_ops[OP_PARAM_READ] ? state_param :
                             register_data;

    wire state_read = state_ops[OP_PARAM_READ] | state_ops[OP_FINISH_READ] | state_ops[OP_REG_READ];

    // Operand registers
    reg [22:0] operand_handle;
    reg [13:0] operand_address;
    reg [7:0]  operand_tag;
    reg [31:0] operand_base;
    reg [31:0] operand_finish;
    reg [17:0] operand_increment;

    always @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= state_valid;
        end
    end

    wire operand_clk;

    pifo_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (state_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        operand_ops       <= state_ops;
        operand_flow      <= state_flow;
        operand_handle    <= state_word[52:30];
        operand_address   <= state_word[61:48];
        operand_tag       <= state_word[47:40];
        operand_data      <= state_read ? read_value : state_word[31:0];
        operand_base      <= base;
        operand_finish    <= finish;
        operand_increment <= increment;
    end

    // ALU 2
    // A finish tag counts only within the base's class, and never for strict priority, whose rank
    // is its base. The time compare is the array's serial-number compare on 30 bits.
    wire [1:0]  base_class   = operand_base[31:30];
    wire        class_same   = operand_finish[31:30] == base_class;
    wire        half_same    = operand_finish[29] ~^ operand_base[29];
    wire        finish_above = operand_finish[28:0] > operand_base[28:0];
    wire        finish_equal = operand_finish[28:0] == operand_base[28:0];
    wire        time_later   = half_same ? finish_above : ~(finish_above | finish_equal);
    wire        timed        = base_class != CLASS_PRIORITY;
    wire        finish_later = timed & class_same & time_later;

    wire [29:0] base_step   = operand_base[29:0] + {12'd0, operand_increment};
    wire [29:0] finish_step = operand_finish[29:0] + {12'd0, operand_increment};
    wire [31:0] base_next   = {base_class, base_step};
    wire [31:0] finish_next = {base_class, finish_step};

    wire operand_desc = operand_valid & operand_ops[OP_DESC];

    // The insert unit tests both operands and applies the select last, so the operands go out
    // beside the rank.
    assign desc_valid   = operand_desc;
    assign desc_rank    = finish_later ? operand_finish : operand_base;
    assign desc_base    = operand_base;
    assign desc_finish  = operand_finish;
    assign desc_payload = {operand_flow, operand_handle};

    // Write-back
    // A strict-priority descriptor writes its finish tag back unchanged. So does a deadline
    // descriptor whose finish tag leads its base by 2^27 or more: the tag stops growing until T
    // catches up, so a flow's later ranks never fall below its earlier ones, and with the counter
    // stop every deadline rank held in the block lies within 2^29 of every other.
    wire [29:0] finish_lead = operand_finish[29:0] - operand_base[29:0];
    wire        lead_full   = finish_later & (base_class == CLASS_DEADLINE) & (finish_lead[28] | finish_lead[27]);
    wire [31:0] tag_next = (~timed | lead_full) ? operand_finish :
                           finish_later ? finish_next :
                           base_next;

    assign write_param_enable  = operand_ops[OP_PARAM_WRITE];
    assign write_finish_enable = operand_ops[OP_DESC] | operand_ops[OP_FINISH_WRITE];
    assign write_enable        = operand_valid & (write_param_enable | write_finish_enable);
    assign write_param_value   = operand_data;
    assign write_finish_value  = operand_ops[OP_DESC] ? tag_next : operand_data;

    // Result register
    always @(posedge clk) begin
        if (rst) begin
            result_param_valid  <= 1'b0;
            result_finish_valid <= 1'b0;
        end else begin
            result_param_valid  <= operand_valid & write_param_enable;
            result_finish_valid <= operand_valid & write_finish_enable;
        end
    end

    wire result_clk;

    pifo_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result_flow   <= operand_flow;
        result_param  <= write_param_value;
        result_finish <= write_finish_value;
    end

    // Read replies
    assign reply_valid    = operand_valid & (operand_ops[OP_PARAM_READ] | operand_ops[OP_FINISH_READ] | operand_ops[OP_REG_READ]);
    assign reply_address  = operand_address;
    assign reply_tag      = operand_tag;
    assign reply_data     = operand_data;

    // Cycle counter
    wire register_write = operand_valid & operand_ops[OP_REG_WRITE];
    wire cycle_write = register_write & (operand_address == ADDRESS_CYCLE);
    wire vtime_write = register_write & (operand_address == ADDRESS_VTIME);

    // The counter stops while the array's oldest deadline is 2^28 or more behind it, so a waiting
    // deadline rank never drifts out of its 2^29 window during a long egress pause.
    reg hold_q;

    wire [29:0] deadline_lag = cycle_q[29:0] - deadline_time;
    wire        deadline_stale = deadline_valid & (deadline_lag >= 30'h1000_0000) & (deadline_lag < 30'h2000_0000);

    always @(posedge clk) begin
        if (rst) begin
            hold_q <= 1'b0;
            hold_history <= 3'd0;
        end else begin
            hold_q <= deadline_stale;
            hold_history <= {hold_history[1:0], hold_q & ~cycle_write};
        end
    end

    wire [31:0] cycle_next = rst ? 32'd0 :
                             cycle_write ? operand_data :
                             hold_q ? cycle_q :
                             cycle_q + 32'd1;

    always @(posedge clk) begin
        cycle_q <= cycle_next;
    end

    // Virtual time
    // Only a departing fair-queuing rank moves V, and only forward within its class.
    wire        departure_half  = departure_time[29] ~^ vtime_q[29];
    wire        departure_above = departure_time[28:0] > vtime_q[28:0];
    wire        departure_equal = departure_time[28:0] == vtime_q[28:0];
    wire        departure_ahead = departure_half ? departure_above : ~(departure_above | departure_equal);
    wire        departure_later = departure_valid & departure_ahead;

    always @(posedge clk) begin
        if (rst) begin
            vtime_q <= 30'd0;
        end else if (vtime_write) begin
            vtime_q <= operand_data[29:0];
        end else if (departure_later) begin
            vtime_q <= departure_time;
        end
    end

    assign cycle_count  = cycle_q;
    assign virtual_time = vtime_q;

endmodule
