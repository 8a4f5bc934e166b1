// Overflow calendar behind the sorted array. Entries wait in 16 rank buckets, plus a low list for
// the rare entry below base, each a linked list of eight-row chunks from one pool of 128 chunks in
// eight SRAM banks (chunk c sits in bank c[2:0]). Descriptors join the back of their list and spills
// from the array the front. A new entry is filed a cycle after it arrives: stage A takes its bucket
// gap from registers, and stage B corrects the gap for last cycle's pointer move and picks the list. One entry a cycle is written, and one a cycle is read from the front of
// the lowest list that holds entries into the refill buffer in pifo_insert. We also keep the floor,
// a lower bound on every rank held here, from which pifo_insert builds its threshold.
module pifo_overflow (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [4:0]  bucket_shift,
    input  wire        spill_valid,
    input  wire [63:0] spill_entry,
    input  wire        desc_write_valid,
    input  wire [63:0] desc_write_entry,
    input  wire [31:0] threshold_rank,
    input  wire [1:0]  refill_count,
    input  wire        refill_take,
    output wire        refill_valid,
    output wire [63:0] refill_entry,
    output wire [31:0] floor_rank,
    output wire        floor_valid,
    output wire        busy,
    output wire [7:0]  free_chunks,
    output wire [1:0]  write_backlog
);

    // Local copy of the reset register, so that no reset net spans the die
    reg rst;

    always @(posedge clk) begin
        rst <= ~rst_n;
    end

    integer i;
    integer j;

    // Calendar registers
    reg [3:0]  current_q;
    reg [31:0] base_q;
    reg [4:0]  shift_q;
    reg        low_valid_q;
    reg [31:0] low_min_q;
    reg [31:0] floor_q;
    reg        last_min_valid_q;
    reg [31:0] last_min_q;
    reg [31:0] last_edge;
    reg [31:0] shift_mask;
    reg [15:0] wide_q;

    // Lists 0 to 15 are the buckets; list 16 (LOW) holds entries below base and is read first
    localparam LOW = 5'd16;

    wire [10:0] count_q [0:16];
    wire [6:0]  front_chunk_q [0:16];
    wire [2:0]  front_offset_q [0:16];
    wire [6:0]  back_chunk_q [0:16];
    wire [3:0]  back_offset_q [0:16];
    wire [6:0]  front_chunk_written [0:16];
    wire [6:0]  front_link_all [0:16];
    wire [16:0] empty_all;
    wire [16:0] front_first_all;
    wire [16:0] back_full_all;
    wire [16:0] single_all;
    wire [16:0] read_here_all;
    wire [2:0]  front_offset_next [0:16];
    wire        last_next [0:16];

    // Chunk links, held in the link generate blocks below, and free list
    wire [6:0]  next_chunk_q [0:127];
    reg  [6:0]  free_head_q;
    reg  [7:0]  free_count_q;

    // Entries in stage A
    reg        spill_valid_q;
    reg        desc_valid_q;

    // Write queue, head at 0
    reg [2:0]  queue_valid_q;
    reg [63:0] queue_entry_q [0:2];
    reg [4:0]  queue_list_q [0:2];
    reg [2:0]  queue_front_q;

    // Read stage, and the list each refill on its way to the array was read from (read stage
    // and refill buffer, oldest at 0)
    reg        read_valid_q;
    reg [2:0]  read_bank_q;
    reg [2:0]  tag_valid_q;
    reg [4:0]  tag_q [0:2];

    // Rank order: a lower class is earlier, and within a class the 30-bit times compare in
    // serial-number order.
    function less;
        input [31:0] a;
        input [31:0] b;
        reg          time_less;
        begin
            if (a[29] == b[29]) begin
                time_less = a[28:0] < b[28:0];
            end else begin
                time_less = a[28:0] > b[28:0];
            end
            less = (a[31:30] < b[31:30]) | ((a[31:30] == b[31:30]) & time_less);
        end
    endfunction

    // Signed bucket gap of a rank from an origin, (distance >> shift) saturated to [-32, 31]. The
    // distance is the 30-bit serial difference within one class, and a rank of a higher class is
    // infinitely far above the origin, one of a lower class infinitely far below.
    function [7:0] gap;
        input [31:0] rank;
        input [31:0] origin;
        input [4:0]  shift;
        reg   [29:0] distance;
        reg   [31:0] scaled;
        begin
            distance = rank[29:0] - origin[29:0];
            scaled = $signed({{2{distance[29]}}, distance}) >>> shift;
            if (rank[31:30] > origin[31:30]) begin
                gap = 8'd31;
            end else if (rank[31:30] < origin[31:30]) begin
                gap = 8'he0;
            end else if (scaled[31]) begin
                gap = (&scaled[30:5]) ? scaled[7:0] : 8'he0;
            end else begin
                gap = (|scaled[30:5]) ? 8'd31 : scaled[7:0];
            end
        end
    endfunction

    // Occupied and readable lists. A queued write makes its list occupied.
    reg [15:0] occupied;
    reg [15:0] readable;
    reg        low_occupied;

    always @(*) begin
        for (j = 0; j < 16; j = j + 1) begin
            readable[j] = ~empty_all[j];
            occupied[j] = readable[j];
        end
        low_occupied = ~empty_all[LOW];
        for (i = 0; i < 3; i = i + 1) begin
            if (queue_valid_q[i]) begin
                if (queue_list_q[i] == LOW) begin
                    low_occupied = 1'b1;
                end else begin
                    occupied[queue_list_q[i][3:0]] = 1'b1;
                end
            end
        end
    end

    // Lists with refills on their way
    reg [16:0] in_pipe;

    always @(*) begin
        in_pipe = 17'd0;
        for (i = 0; i < 3; i = i + 1) begin
            if (tag_valid_q[i]) begin
                in_pipe[tag_q[i]] = 1'b1;
            end
        end
    end

    // The pointer stays on a bucket until its refills have left the refill buffer, so base never
    // passes an entry that is still on its way to the array.
    wire [15:0] held = occupied | in_pipe[15:0];
    wire [31:0] occupied_twice = {held, held};
    wire [15:0] occupied_turned = occupied_twice[{1'b0, current_q} +: 16];
    wire [31:0] wide_twice = {wide_q, wide_q};
    wire [15:0] wide_turned = wide_twice[{1'b0, current_q} +: 16];

    reg [3:0] plan_offset;
    reg [4:0] wide_offset;
    reg [3:0] free_top;
    reg       free_run;

    always @(*) begin
        plan_offset = 4'd0;
        wide_offset = 5'd16;
        for (j = 15; j >= 0; j = j - 1) begin
            if (occupied_turned[j]) begin
                plan_offset = j[3:0];
            end
            if (wide_turned[j]) begin
                wide_offset = j[4:0];
            end
        end
        free_top = 4'd0;
        free_run = 1'b1;
        for (j = 15; j >= 1; j = j - 1) begin
            if (occupied_turned[j]) begin
                free_run = 1'b0;
            end
            if (free_run) begin
                free_top = free_top + 4'd1;
            end
        end
    end

    wire buckets_empty = ~(|held);
    wire overflow_empty = buckets_empty & ~low_occupied & (tag_valid_q == 3'd0) & ~spill_valid_q & ~desc_valid_q;

    // Pointer move. The search sees every bucket with a queued write as occupied, so the pointer
    // never passes an entry that is still on its way in. The move is planned a cycle ahead and
    // made only if no bucket it passes has been taken in the meantime. Base and the shift cannot
    // change between the plan and the move, so the new base is added up in the cycle of the move.
    reg        move_plan_q;
    reg [3:0]  move_offset;
    reg [15:0] passed_mask;

    always @(*) begin
        for (j = 0; j < 16; j = j + 1) begin
            passed_mask[j] = (j < move_offset);
        end
    end

    wire        plan_want = ~held[current_q] & ~buckets_empty;
    wire        move = move_plan_q & ~buckets_empty & ~(|(occupied_turned & passed_mask));
    wire [3:0]  moved_current = current_q + move_offset;
    wire [29:0] base_time_step = base_q[29:0] + ({26'd0, move_offset} << shift_q);
    wire [31:0] base_step = {base_q[31:30], base_time_step};
    wire        move_to_last = move & (move_offset == 4'd15);

    // Stage A, arrival. The slow rank arithmetic is done here against registers only: each entry's
    // signed bucket gap to base and to the edge of the last bucket's running minimum, saturated
    // to [-32, 31], and the anchor of a write into an empty overflow.
    wire [31:0] arrival_spill_rank = spill_entry[63:32];
    wire [31:0] arrival_desc_rank = desc_write_entry[63:32];
    wire [7:0]  arrival_spill_base_gap = gap(arrival_spill_rank, base_q, shift_q);
    wire [7:0]  arrival_desc_base_gap = gap(arrival_desc_rank, base_q, shift_q);
    wire [7:0]  arrival_spill_edge_gap = gap(arrival_spill_rank, last_edge, shift_q);
    wire [7:0]  arrival_desc_edge_gap = gap(arrival_desc_rank, last_edge, shift_q);
    wire        arrival_spill_below_desc = less(arrival_spill_rank, arrival_desc_rank);
    wire        arrival_valid = spill_valid | desc_write_valid;

    // Anchor. A write into an empty overflow sets base from the threshold (every later entry lies
    // at or above it) or its own lowest rank, and is filed into the current bucket.
    wire        anchor_empty = overflow_empty & arrival_valid;
    wire        arrival_spill_lowest = spill_valid & (~desc_write_valid | arrival_spill_below_desc);
    wire [31:0] arrival_lowest_rank = arrival_spill_lowest ? arrival_spill_rank : arrival_desc_rank;
    wire        threshold_below_spill = less(threshold_rank, arrival_spill_rank);
    wire        threshold_below_desc = less(threshold_rank, arrival_desc_rank);
    wire        threshold_lowest = arrival_spill_lowest ? threshold_below_spill : threshold_below_desc;
    wire [31:0] anchor_rank = threshold_lowest ? threshold_rank : arrival_lowest_rank;

    // Stage A registers
    reg        anchored_q;
    reg [63:0] spill_entry_q;
    reg [63:0] desc_entry_q;
    reg        spill_below_desc_q;
    reg [7:0]  spill_base_gap_q;
    reg [7:0]  desc_base_gap_q;
    reg [7:0]  spill_edge_gap_q;
    reg [7:0]  desc_edge_gap_q;
    reg        gap_from_edge_q;
    reg [7:0]  gap_adjust_q;

    wire arrival_clk;

    pifo_clock_gate u_arrival_gate (
        .clk         (clk),
        .enable      (arrival_valid),
        .test_enable (scan_en),
        .gated_clk   (arrival_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            spill_valid_q <= 1'b0;
            desc_valid_q <= 1'b0;
            anchored_q <= 1'b0;
        end else begin
            spill_valid_q <= spill_valid;
            desc_valid_q <= desc_write_valid;
            anchored_q <= anchor_empty;
        end
    end

    always @(posedge arrival_clk) begin
        spill_entry_q <= spill_entry;
        desc_entry_q <= desc_write_entry;
        spill_below_desc_q <= arrival_spill_below_desc;
        spill_base_gap_q <= arrival_spill_base_gap;
        desc_base_gap_q <= arrival_desc_base_gap;
        spill_edge_gap_q <= arrival_spill_edge_gap;
        desc_edge_gap_q <= arrival_desc_edge_gap;
    end

    // Stage B: list choice, a cycle after arrival. The gaps were taken against last cycle's base,
    // so they are corrected here by last cycle's pointer move or step back. A move that
    // re-anchored into the last bucket set base to the edge that the edge gaps were taken against.
    wire [31:0] spill_rank = spill_entry_q[63:32];
    wire [31:0] desc_rank = desc_entry_q[63:32];
    wire [7:0]  spill_gap = gap_from_edge_q ? spill_edge_gap_q : spill_base_gap_q + gap_adjust_q;
    wire [7:0]  desc_gap = gap_from_edge_q ? desc_edge_gap_q : desc_base_gap_q + gap_adjust_q;
    wire        spill_filed = spill_valid_q & ~anchored_q;
    wire        desc_filed = desc_valid_q & ~anchored_q;
    wire        spill_below = spill_filed & spill_gap[7];
    wire        desc_below = desc_filed & desc_gap[7];
    wire        spill_below_desc = spill_below_desc_q;

    reg [3:0] spill_mapped;
    reg [3:0] spill_offset;
    reg [3:0] desc_offset;

    always @(*) begin
        if (spill_gap[7]) begin
            spill_mapped = 4'd0;
        end else if (spill_gap[6:4] != 3'd0) begin
            spill_mapped = 4'd15;
        end else begin
            spill_mapped = spill_gap[3:0];
        end

        if (desc_gap[7]) begin
            desc_offset = 4'd0;
        end else if (desc_gap[6:4] != 3'd0) begin
            desc_offset = 4'd15;
        end else begin
            desc_offset = desc_gap[3:0];
        end
    end

    // A bucket that took entries beyond the calendar's reach holds ranks above its own range. A
    // spill mapped past it goes to its front instead, because a later descriptor of the spill's
    // flow may already wait there.
    always @(*) begin
        if ({1'b0, spill_mapped} > wide_offset) begin
            spill_offset = wide_offset[3:0];
        end else begin
            spill_offset = spill_mapped;
        end
    end

    // Rank compares, all between registers
    wire spill_below_low = less(spill_rank, low_min_q);
    wire desc_below_low = less(desc_rank, low_min_q);
    wire spill_below_last = less(spill_rank, last_min_q);
    wire desc_below_last = less(desc_rank, last_min_q);
    wire spill_below_edge = less(spill_rank, last_edge);
    wire desc_below_edge = less(desc_rank, last_edge);

    wire entry_valid = spill_valid_q | desc_valid_q;
    wire anchor_last = move_to_last & last_min_valid_q;

    // Entries below base. A spill falls below base when it was refilled before the pointer moved
    // on, and a descriptor when the threshold has dropped to the rank of a descriptor sent into a
    // full array. When the top buckets are free and the low list is empty, the pointer and base
    // step back so that the entry lies in the new current bucket and every other entry keeps its
    // bucket. Otherwise the entry joins the low list, and the floor follows it down.
    wire        any_below = spill_below | desc_below;
    wire        spill_back = spill_below & (~desc_below | spill_below_desc);
    wire [31:0] back_rank = spill_back ? spill_rank : desc_rank;
    wire [31:0] back_base = back_rank & shift_mask;
    wire [7:0]  back_gap = spill_back ? spill_gap : desc_gap;
    wire [7:0]  back_distance = 8'd0 - back_gap;
    wire [3:0]  back_steps = back_distance[3:0];
    wire [4:0]  spill_reach = {1'b0, spill_offset} + {1'b0, back_steps};
    wire [4:0]  desc_reach = {1'b0, desc_offset} + {1'b0, back_steps};
    wire        back_fits = (back_distance[7:4] == 4'd0) & (back_steps <= free_top) &
                            (~spill_valid_q | spill_below | ~spill_reach[4]) &
                            (~desc_valid_q | desc_below | ~desc_reach[4]);
    wire        move_back = any_below & ~move & ~low_occupied & back_fits;
    wire [3:0]  back_current = current_q - back_steps;

    // An entry whose bucket the pointer passes in this cycle lies below the new base and joins
    // the back of the low list, behind entries that were already below the old base. So does an
    // entry clamped into the last bucket below the edge that a move into that bucket anchors to.
    wire spill_passed = spill_filed & move & ((spill_offset < move_offset) | (anchor_last & spill_below_edge));
    wire desc_passed = desc_filed & move & ((desc_offset < move_offset) | (anchor_last & desc_below_edge));
    wire spill_low = spill_passed | (spill_below & ~move_back);
    wire desc_low = desc_passed | (desc_below & ~move_back);

    reg [4:0] spill_list;
    reg [4:0] desc_list;

    always @(*) begin
        if (anchored_q) begin
            spill_list = {1'b0, current_q};
        end else if (spill_low) begin
            spill_list = LOW;
        end else if (spill_below) begin
            spill_list = {1'b0, back_current};
        end else begin
            spill_list = {1'b0, current_q + spill_offset};
        end

        if (anchored_q) begin
            desc_list = {1'b0, current_q};
        end else if (desc_low) begin
            desc_list = LOW;
        end else if (desc_below) begin
            desc_list = {1'b0, back_current};
        end else begin
            desc_list = {1'b0, current_q + desc_offset};
        end
    end

    wire spill_front = ~spill_passed;
    wire spill_last = spill_filed & ~spill_low & ~spill_below & (spill_offset == 4'd15);
    wire desc_last = desc_filed & ~desc_low & ~desc_below & (desc_offset == 4'd15);
    wire [3:0] last_bucket = current_q + 4'd15;

    // Running minimum of the last bucket. Re-anchoring into that bucket uses it rather than its
    // first entry, so no entry there lies below the new base.
    reg        last_min_next_valid;
    reg [31:0] last_min_next;

    always @(*) begin
        last_min_next_valid = last_min_valid_q | spill_last | desc_last;
        if (spill_last && (!last_min_valid_q || spill_below_last) && (!desc_last || spill_below_desc)) begin
            last_min_next = spill_rank;
        end else if (desc_last && (!last_min_valid_q || desc_below_last)) begin
            last_min_next = desc_rank;
        end else begin
            last_min_next = last_min_q;
        end
    end

    // Lowest rank in the low list. A step back can take base below it while the list's last entry
    // is still on its way to the refill, so the step back lowers it to the new base, and it stays
    // a lower bound on the list and on base until the list is empty. Both compares are between
    // registers; the step back only selects one.
    wire        spill_back_below_low = less(spill_rank & shift_mask, low_min_q);
    wire        desc_back_below_low = less(desc_rank & shift_mask, low_min_q);
    wire        back_below_low = spill_back ? spill_back_below_low : desc_back_below_low;

    reg        low_valid_next;
    reg [31:0] low_min_next;

    always @(*) begin
        low_valid_next = spill_low | desc_low | (low_valid_q & (low_occupied | in_pipe[LOW]));
        if (spill_low && (!low_valid_q || spill_below_low) && (!desc_low || spill_below_desc)) begin
            low_min_next = spill_rank;
        end else if (desc_low && (!low_valid_q || desc_below_low)) begin
            low_min_next = desc_rank;
        end else if (move_back && back_below_low) begin
            low_min_next = back_base;
        end else begin
            low_min_next = low_min_q;
        end
    end

    // Base. Only one of the anchor, a move and a step back can happen in a cycle, because the
    // anchor needs an empty overflow.
    reg [31:0] base_next;
    reg [3:0]  current_next;

    always @(*) begin
        base_next = base_q;
        current_next = current_q;
        if (anchor_empty) begin
            base_next = anchor_rank & shift_mask;
        end else if (move) begin
            current_next = moved_current;
            if (anchor_last) begin
                base_next = last_edge;
            end else begin
                base_next = base_step;
            end
        end else if (move_back) begin
            current_next = back_current;
            base_next = back_base;
        end
    end

    // Lower edge of the last bucket after a step back
    reg         stepped_back;
    wire [29:0] last_span = {26'd0, 4'd15} << shift_q;
    wire [31:0] back_edge = {base_q[31:30], base_q[29:0] + last_span};

    // Floor: the lowest entry of the low list, else base
    wire [31:0] floor_next = low_valid_next ? low_min_next : base_next;

    // Wide buckets
    reg [15:0] wide_next;

    always @(*) begin
        wide_next = wide_q;
        if (anchor_empty) begin
            wide_next = 16'd0;
        end else if (anchored_q) begin
            if (spill_valid_q && desc_valid_q) begin
                wide_next[current_q] = 1'b1;
            end
        end else begin
            if (spill_last || desc_last) begin
                wide_next[last_bucket] = 1'b1;
            end
            for (j = 0; j < 15; j = j + 1) begin
                if (move && (j < move_offset)) begin
                    wide_next[current_q + j[3:0]] = 1'b0;
                end
                if (move_back && (j < back_steps)) begin
                    wide_next[current_q - j[3:0] - 4'd1] = 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            move_plan_q <= 1'b0;
        end else begin
            move_plan_q <= plan_want & ~move & ~move_back & ~anchor_empty;
        end
        move_offset <= plan_offset;
    end

    // Gap correction for the entries now in stage A
    always @(posedge clk) begin
        gap_from_edge_q <= anchor_last;
        if (move) begin
            gap_adjust_q <= 8'd0 - {4'd0, move_offset};
        end else if (move_back) begin
            gap_adjust_q <= {4'd0, back_steps};
        end else begin
            gap_adjust_q <= 8'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            current_q <= 4'd0;
            base_q <= 32'd0;
            shift_q <= 5'd8;
            shift_mask <= 32'hffffff00;
            low_valid_q <= 1'b0;
            low_min_q <= 32'd0;
            floor_q <= 32'd0;
            last_min_valid_q <= 1'b0;
            last_min_q <= 32'd0;
            last_edge <= 32'd0;
            stepped_back <= 1'b0;
            wide_q <= 16'd0;
        end else begin
            current_q <= current_next;
            stepped_back <= move_back;
            base_q <= base_next;
            // The shift is taken from the configuration only while overflow is empty, so a flow's
            // later entries never map below its earlier ones.
            if (overflow_empty && !arrival_valid) begin
                shift_q <= bucket_shift;
                shift_mask <= {2'b11, ~((30'd1 << bucket_shift) - 30'd1)};
            end
            low_valid_q <= low_valid_next;
            low_min_q <= low_min_next;
            floor_q <= floor_next;
            // After a step back the new last bucket holds only entries of its own range, which
            // starts 15 buckets above the new base. We set its minimum to that edge in the next
            // cycle, from registers, once the entries filed in the step back show as queued. No
            // move can come in that cycle, since a move is planned a cycle ahead.
            if (move_back || move || anchor_empty) begin
                last_min_valid_q <= 1'b0;
            end else if (stepped_back && occupied_turned[15]) begin
                last_min_valid_q <= 1'b1;
                last_min_q <= back_edge;
                last_edge <= back_edge;
            end else begin
                last_min_valid_q <= last_min_next_valid;
                last_min_q <= last_min_next;
                last_edge <= last_min_next & shift_mask;
            end
            wide_q <= wide_next;
        end
    end

    // Write queue: the head is written this cycle, new entries join behind, spills first
    wire        second_valid = spill_valid_q & desc_valid_q;
    wire [63:0] first_entry = spill_valid_q ? spill_entry_q : desc_entry_q;
    wire [4:0]  first_list = spill_valid_q ? spill_list : desc_list;
    wire        first_front = spill_valid_q & spill_front;

    reg [2:0]  queue_valid_next;
    reg [63:0] queue_entry_next [0:2];
    reg [4:0]  queue_list_next [0:2];
    reg [2:0]  queue_front_next;
    reg [1:0]  queue_kept;

    always @(*) begin
        for (i = 0; i < 2; i = i + 1) begin
            queue_valid_next[i] = queue_valid_q[i+1];
            queue_entry_next[i] = queue_entry_q[i+1];
            queue_list_next[i] = queue_list_q[i+1];
            queue_front_next[i] = queue_front_q[i+1];
        end
        queue_valid_next[2] = 1'b0;
        queue_entry_next[2] = queue_entry_q[2];
        queue_list_next[2] = queue_list_q[2];
        queue_front_next[2] = queue_front_q[2];
        queue_kept = {1'b0, queue_valid_q[1]} + {1'b0, queue_valid_q[2]};

        if (entry_valid) begin
            queue_valid_next[queue_kept] = 1'b1;
            queue_entry_next[queue_kept] = first_entry;
            queue_list_next[queue_kept] = first_list;
            queue_front_next[queue_kept] = first_front;
        end
        if (second_valid) begin
            queue_valid_next[queue_kept + 2'd1] = 1'b1;
            queue_entry_next[queue_kept + 2'd1] = desc_entry_q;
            queue_list_next[queue_kept + 2'd1] = desc_list;
            queue_front_next[queue_kept + 2'd1] = 1'b0;
        end
    end

    // Write queue clock gate
    wire queue_clk;

    pifo_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (rst | entry_valid | queue_valid_q[0]),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always @(posedge queue_clk) begin
        if (rst) begin
            queue_valid_q <= 3'd0;
        end else begin
            queue_valid_q <= queue_valid_next;
        end
    end

    always @(posedge queue_clk) begin
        for (i = 0; i < 3; i = i + 1) begin
            queue_entry_q[i] <= queue_entry_next[i];
            queue_list_q[i] <= queue_list_next[i];
        end
        queue_front_q <= queue_front_next;
    end

    // Stage B: row of the queue head
    wire        write_go = queue_valid_q[0];
    wire [4:0]  write_bucket = queue_list_q[0];
    wire        write_front = queue_front_q[0];
    wire [6:0]  write_front_chunk = front_chunk_q[write_bucket];
    wire [2:0]  write_front_offset = front_offset_q[write_bucket];
    wire [6:0]  write_back_chunk = back_chunk_q[write_bucket];
    wire [3:0]  write_back_offset = back_offset_q[write_bucket];
    reg  [16:0] write_hot;

    always @(*) begin
        for (j = 0; j < 17; j = j + 1) begin
            write_hot[j] = (write_bucket == j[4:0]);
        end
    end

    // Whether the head's list is empty, its front chunk starts at its first row or its back
    // chunk is full, from flags each list keeps
    wire        write_into_empty = |(write_hot & empty_all);
    wire        write_new_front = ~write_into_empty & write_front & (|(write_hot & front_first_all));
    wire        write_new_back = ~write_into_empty & ~write_front & (|(write_hot & back_full_all));
    wire        allocate = write_go & (write_into_empty | write_new_front | write_new_back);
    wire [6:0]  allocated = free_head_q;

    reg [6:0] write_chunk;
    reg [2:0] write_offset;

    always @(*) begin
        if (write_into_empty) begin
            write_chunk = allocated;
            write_offset = 3'd0;
        end else if (write_front) begin
            if (write_new_front) begin
                write_chunk = allocated;
                write_offset = 3'd7;
            end else begin
                write_chunk = write_front_chunk;
                write_offset = write_front_offset - 3'd1;
            end
        end else begin
            if (write_new_back) begin
                write_chunk = allocated;
                write_offset = 3'd0;
            end else begin
                write_chunk = write_back_chunk;
                write_offset = write_back_offset[2:0];
            end
        end
    end

    // Refill read from the front of the lowest readable list. The list, its front row and whether
    // that row is its last entry are chosen a cycle ahead from the lists' next state, so the read
    // and every list update it makes start from registers. A front write into that list in the
    // same cycle holds the read for a cycle, so a read and a write never meet on one row.
    reg  [4:0]  read_bucket;
    reg         read_ready;
    reg  [6:0]  read_chunk;
    reg  [2:0]  read_chunk_offset;
    reg         read_chunk_end;
    reg         read_last;
    wire [2:0]  pipe_count = {2'd0, read_valid_q} + {1'b0, refill_count};
    wire        read_credit = (pipe_count < 3'd3);
    // Reads also stop while a spill is on its way to the front of its list, since an entry read
    // from there meanwhile would pass it. pifo_insert stops them from the cycle before the spill.
    wire        spill_on_way = spill_valid_q | (|(queue_valid_q & queue_front_q));
    wire        read_blocked = spill_on_way | (write_go & write_front & (write_bucket == read_bucket));
    wire        read_go = read_ready & read_credit & ~read_blocked;
    wire        read_same_bucket = write_go & (write_bucket == read_bucket);
    wire        chunk_free = read_go & (read_chunk_end | (read_last & ~read_same_bucket));
    wire [6:0]  freed_chunk = read_chunk;
    wire [6:0]  read_link;
    wire [6:0]  read_next_chunk = (read_same_bucket & read_last) ? allocated : read_link;

    // Lists readable after this cycle's read and write. Lists below the pointer are never
    // readable, so the search takes the first list at or above the pointer and wraps round to
    // the first list below it only when there is none. The choice is kept one-hot.
    wire        read_empties = read_go & read_last & ~read_same_bucket;
    reg  [16:0] read_hot;
    reg  [16:0] readable_after;
    reg  [15:0] at_pointer;
    reg  [15:0] above_pointer;
    reg  [15:0] upper_seen;
    reg  [15:0] lower_seen;
    reg  [16:0] read_hot_next;
    reg  [4:0]  read_bucket_next;

    always @(*) begin
        for (j = 0; j < 17; j = j + 1) begin
            readable_after[j] = (~empty_all[j] & ~(read_empties & read_hot[j])) | (write_go & write_hot[j]);
        end
        for (j = 0; j < 16; j = j + 1) begin
            at_pointer[j] = (current_q == j[3:0]);
            above_pointer[j] = (current_q <= j[3:0]);
        end
        upper_seen[0] = 1'b0;
        lower_seen[0] = 1'b0;
        for (j = 1; j < 16; j = j + 1) begin
            upper_seen[j] = upper_seen[j-1] | (readable_after[j-1] & above_pointer[j-1]);
            lower_seen[j] = lower_seen[j-1] | readable_after[j-1];
        end
        read_hot_next = 17'd0;
        if (readable_after[LOW]) begin
            read_hot_next[LOW] = 1'b1;
        end else if (|(readable_after[15:0] & above_pointer)) begin
            read_hot_next[15:0] = readable_after[15:0] & above_pointer & ~upper_seen;
        end else if (|readable_after[15:0]) begin
            read_hot_next[15:0] = readable_after[15:0] & ~lower_seen;
        end else begin
            read_hot_next[15:0] = at_pointer;
        end
        read_bucket_next = 5'd0;
        for (j = 0; j < 17; j = j + 1) begin
            if (read_hot_next[j]) begin
                read_bucket_next = read_bucket_next | j[4:0];
            end
        end
    end

    wire low_after = readable_after[LOW];

    // A read that crosses into the next chunk of the list read again passes its link straight on
    reg        read_crossing;
    reg  [6:0] read_chunk_next;
    reg  [2:0] read_offset_next;
    reg        read_last_next;
    reg  [6:0] read_front_next;

    always @(*) begin
        read_crossing = read_chunk_end & (|(read_hot_next & read_here_all));
        read_front_next = 7'd0;
        read_offset_next = 3'd0;
        read_last_next = 1'b0;
        for (j = 0; j < 17; j = j + 1) begin
            if (read_hot_next[j]) begin
                read_front_next = read_front_next | front_chunk_written[j];
                read_offset_next = read_offset_next | front_offset_next[j];
                read_last_next = read_last_next | last_next[j];
            end
        end
        read_chunk_next = read_crossing ? read_next_chunk : read_front_next;
    end

    always @(posedge clk) begin
        if (rst) begin
            read_bucket <= 5'd0;
            read_hot <= 17'd1;
            read_ready <= 1'b0;
        end else begin
            read_bucket <= read_bucket_next;
            read_hot <= read_hot_next;
            read_ready <= |readable_after;
        end
        read_chunk <= read_chunk_next;
        read_chunk_offset <= read_offset_next;
        read_chunk_end <= (read_offset_next == 3'd7);
        read_last <= read_last_next;
    end

    // Free list. The second chunk of the list is held in a register, so an allocation never
    // waits for a link read selected by the head.
    reg  [6:0] free_second_q;
    wire [6:0] free_link = allocate ? free_second_q : free_head_q;
    wire [6:0] free_third;

    always @(posedge clk) begin
        if (rst) begin
            free_head_q <= 7'd0;
            free_second_q <= 7'd1;
            free_count_q <= 8'd128;
        end else begin
            if (chunk_free) begin
                free_head_q <= freed_chunk;
                free_second_q <= free_link;
            end else if (allocate) begin
                free_head_q <= free_second_q;
                free_second_q <= free_third;
            end
            free_count_q <= free_count_q - {7'd0, allocate} + {7'd0, chunk_free};
        end
    end

    // Link writes. A freed chunk is pushed on the free list, and a new back or front chunk is
    // joined to its list. When the freed chunk was also the full back of a one-entry bucket, the
    // push takes its link. Both writes are registered here and reach the link flops a cycle
    // later, so the link array is written only from flops. Link reads see the pending writes
    // through a bypass.
    wire       write_single = |(write_hot & single_all);
    wire       link_back = write_new_back & write_go & ~(chunk_free & read_same_bucket & write_single);
    wire       link_front = write_new_front & write_go;
    reg        push_pending_q;
    reg  [6:0] push_chunk_q;
    reg  [6:0] push_link_q;
    reg        join_pending_q;
    reg  [6:0] join_chunk_q;
    reg  [6:0] join_link_q;

    always @(posedge clk) begin
        if (rst) begin
            push_pending_q <= 1'b0;
            join_pending_q <= 1'b0;
        end else begin
            push_pending_q <= chunk_free;
            join_pending_q <= link_back | link_front;
        end
        push_chunk_q <= freed_chunk;
        push_link_q <= free_link;
        join_chunk_q <= link_back ? write_back_chunk : allocated;
        join_link_q <= link_back ? allocated : write_front_chunk;
    end

    function [6:0] link_of;
        input [6:0] chunk;
        input [6:0] stored;
        begin
            if (push_pending_q && (push_chunk_q == chunk)) begin
                link_of = push_link_q;
            end else if (join_pending_q && (join_chunk_q == chunk)) begin
                link_of = join_link_q;
            end else begin
                link_of = stored;
            end
        end
    endfunction

    assign free_third = link_of(free_second_q, next_chunk_q[free_second_q]);

    // Link of each list's front chunk. A read that crosses into the next chunk starts at its
    // first row, so the new front's link is fetched from the link array over the next cycle,
    // well before a read can reach the chunk's last row.
    reg        fetch_valid_q;
    reg  [4:0] fetch_bucket_q;
    reg  [6:0] fetch_chunk_q;

    always @(posedge clk) begin
        if (rst) begin
            fetch_valid_q <= 1'b0;
        end else begin
            fetch_valid_q <= read_go & read_chunk_end;
        end
        fetch_bucket_q <= read_bucket;
        fetch_chunk_q <= read_next_chunk;
    end

    wire [6:0] fetched_link = link_of(fetch_chunk_q, next_chunk_q[fetch_chunk_q]);
    assign read_link = front_link_all[read_bucket];

    // Chunk links in eight gated groups of sixteen
    genvar g;
    genvar c;
    generate
        for (g = 0; g < 8; g = g + 1) begin : link_group
            wire group_write = (push_pending_q & (push_chunk_q[6:4] == g)) |
                               (join_pending_q & (join_chunk_q[6:4] == g));
            wire group_clk;

            pifo_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | group_write),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            for (c = 16 * g; c < 16 * g + 16; c = c + 1) begin : link
                localparam [6:0] CHUNK = c;
                localparam [6:0] FOLLOWING = c + 1;
                reg [6:0] link_q;

                always @(posedge group_clk) begin
                    if (rst) begin
                        link_q <= FOLLOWING;
                    end else if (push_pending_q && (push_chunk_q == CHUNK)) begin
                        link_q <= push_link_q;
                    end else if (join_pending_q && (join_chunk_q == CHUNK)) begin
                        link_q <= join_link_q;
                    end
                end

                assign next_chunk_q[c] = link_q;
            end
        end
    endgenerate

    // Bucket lists, one gated clock each
    genvar b;
    generate
        for (b = 0; b < 17; b = b + 1) begin : bucket
            wire read_here = read_go & read_hot[b];
            wire write_here = write_go & write_hot[b];
            wire bucket_clk;
            reg [10:0] size_q;
            reg [6:0]  front_q;
            reg [2:0]  front_row_q;
            reg [6:0]  back_q;
            reg [3:0]  back_row_q;
            reg [6:0]  front_link_q;
            reg        empty_q;
            reg        one_q;
            reg        two_q;
            reg        front_first_q;
            reg        back_full_q;
            reg        single_q;
            reg [6:0]  front_link_next;
            reg [10:0] size_next;
            reg [6:0]  front_next;
            reg [6:0]  front_written;
            reg [2:0]  front_row_next;
            reg [6:0]  back_next;
            reg [3:0]  back_row_next;

            pifo_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | read_here | write_here),
                .test_enable (scan_en),
                .gated_clk   (bucket_clk)
            );

            wire bucket_link_clk;

            pifo_clock_gate u_link_gate (
                .clk         (clk),
                .enable      (write_here | (fetch_valid_q & (fetch_bucket_q == b))),
                .test_enable (scan_en),
                .gated_clk   (bucket_link_clk)
            );

            // Next state, also read by the refill planner
            always @(*) begin
                size_next = size_q + {10'd0, write_here} - {10'd0, read_here};
                front_next = front_q;
                front_row_next = front_row_q;
                back_next = back_q;
                back_row_next = back_row_q;
                if (write_here && write_into_empty) begin
                    front_next = allocated;
                    front_row_next = 3'd0;
                    back_next = allocated;
                    back_row_next = 4'd1;
                end else begin
                    if (write_here && !write_front) begin
                        if (write_new_back) begin
                            back_next = allocated;
                            back_row_next = 4'd1;
                        end else begin
                            back_row_next = back_row_q + 4'd1;
                        end
                    end
                    if (write_here && write_front) begin
                        if (write_new_front) begin
                            front_next = allocated;
                            front_row_next = 3'd7;
                        end else begin
                            front_row_next = front_row_q - 3'd1;
                        end
                    end
                    if (read_here) begin
                        front_row_next = front_row_q + 3'd1;
                    end
                end
                front_written = front_next;
                if (read_here && read_chunk_end) begin
                    front_next = read_next_chunk;
                end
            end

            // Front link. A chunk joined behind a one-chunk list becomes the front's link.
            always @(*) begin
                front_link_next = front_link_q;
                if (fetch_valid_q && (fetch_bucket_q == b)) begin
                    front_link_next = fetched_link;
                end
                if (write_here && write_into_empty) begin
                    front_link_next = free_second_q;
                end else if (write_here && write_new_front) begin
                    front_link_next = front_q;
                end else if (write_here && link_back && single_q) begin
                    front_link_next = allocated;
                end
            end

            always @(posedge bucket_link_clk) begin
                front_link_q <= front_link_next;
            end

            always @(posedge bucket_clk) begin
                if (rst) begin
                    size_q <= 11'd0;
                    front_q <= 7'd0;
                    front_row_q <= 3'd0;
                    back_q <= 7'd0;
                    back_row_q <= 4'd0;
                    empty_q <= 1'b1;
                    one_q <= 1'b0;
                    two_q <= 1'b0;
                    front_first_q <= 1'b1;
                    back_full_q <= 1'b0;
                    single_q <= 1'b1;
                end else begin
                    size_q <= size_next;
                    front_q <= front_next;
                    front_row_q <= front_row_next;
                    back_q <= back_next;
                    back_row_q <= back_row_next;
                    empty_q <= (size_next == 11'd0);
                    one_q <= (size_next == 11'd1);
                    two_q <= (size_next == 11'd2);
                    front_first_q <= (front_row_next == 3'd0);
                    back_full_q <= (back_row_next == 4'd8);
                    single_q <= (front_next == back_next);
                end
            end

            assign front_chunk_written[b] = front_written;
            assign front_link_all[b] = front_link_q;
            assign empty_all[b] = empty_q;
            assign front_first_all[b] = front_first_q;
            assign back_full_all[b] = back_full_q;
            assign single_all[b] = single_q;
            assign read_here_all[b] = read_here;
            assign front_offset_next[b] = front_row_next;
            assign last_next[b] = (empty_q & write_here & ~read_here) | (one_q & (write_here == read_here)) | (two_q & read_here & ~write_here);
            assign count_q[b] = size_q;
            assign front_chunk_q[b] = front_q;
            assign front_offset_q[b] = front_row_q;
            assign back_chunk_q[b] = back_q;
            assign back_offset_q[b] = back_row_q;
        end
    endgenerate

    // SRAM banks
    wire [63:0] bank_data [0:7];

    generate
        for (g = 0; g < 8; g = g + 1) begin : bank
            pifo_sram_128x64 u_sram (
                .clk           (clk),
                .read_enable   (read_go & (read_chunk[2:0] == g)),
                .read_address  ({read_chunk[6:3], read_chunk_offset}),
                .read_data     (bank_data[g]),
                .write_enable  (write_go & (write_chunk[2:0] == g)),
                .write_address ({write_chunk[6:3], write_offset}),
                .write_data    (queue_entry_q[0]),
                .write_mask    ({64{1'b1}})
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            read_valid_q <= 1'b0;
        end else begin
            read_valid_q <= read_go;
        end
        read_bank_q <= read_chunk[2:0];
    end

    // Refill tags leave in the order the refills do
    wire [2:0] tag_count = {2'd0, tag_valid_q[0]} + {2'd0, tag_valid_q[1]} + {2'd0, tag_valid_q[2]};
    wire [2:0] tag_kept = tag_count - {2'd0, refill_take};

    always @(posedge clk) begin
        for (i = 0; i < 3; i = i + 1) begin
            if (rst) begin
                tag_valid_q[i] <= 1'b0;
            end else if (read_go && (tag_kept == i[2:0])) begin
                tag_valid_q[i] <= 1'b1;
                tag_q[i] <= read_bucket;
            end else if (refill_take) begin
                if (i == 2) begin
                    tag_valid_q[i] <= 1'b0;
                end else begin
                    tag_valid_q[i] <= tag_valid_q[i+1];
                    tag_q[i] <= tag_q[i+1];
                end
            end
        end
    end

    // Outputs
    assign refill_valid = read_valid_q;
    assign refill_entry = bank_data[read_bank_q];
    assign floor_rank = floor_q;
    assign floor_valid = ~overflow_empty;
    assign busy = ~overflow_empty;
    // Free chunks after this cycle's allocation, and the entries still to be written after this
    // cycle. The entries in stage B are counted here and not by pifo_insert, and the sum never
    // exceeds three because each entry spends its extra cycle there instead of at the queue head.
    assign free_chunks = free_count_q - {7'd0, allocate};
    assign write_backlog = {1'b0, spill_valid_q} + {1'b0, desc_valid_q} + {1'b0, queue_valid_q[1]} + {1'b0, queue_valid_q[2]};

endmodule
