// Build and run: verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module pifo_overflow_tb --Mdir build/pifo_overflow_tb -o pifo_overflow_tb tb/unit/pifo_overflow_tb.sv rtl/pifo_insert.v rtl/pifo_overflow.v rtl/pifo_sram_128x64.v rtl/pifo_clock_gate.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v && build/pifo_overflow_tb/pifo_overflow_tb
// pifo_insert and pifo_overflow against a behavioural sorted array of DEPTH places with spill.
// Stimulus and the array model run on flops of clk, as the design's neighbours do.
`timescale 1ns / 1ps

module pifo_overflow_tb;

    localparam DEPTH = 64;
    localparam MAX_HANDLES = 65536;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg        rst = 1'b1;
    reg [4:0]  bucket_shift = 5'd8;
    reg        desc_accepted = 1'b0;
    reg        desc_valid = 1'b0;
    reg [31:0] desc_rank = 32'd0;
    reg [31:0] desc_base = 32'd0;
    reg [31:0] desc_finish = 32'd0;
    reg [31:0] desc_payload = 32'd0;
    reg [7:0]  array_count = 8'd0;
    reg        spill_valid = 1'b0;
    reg [63:0] spill_entry = 64'd0;
    reg        head_valid = 1'b0;
    reg        tail_valid = 1'b0;
    reg [31:0] tail_rank = 32'd0;
    reg        deq_enable = 1'b0;
    reg        offer_enable = 1'b0;

    wire       array_deq = deq_enable & head_valid;
    wire       ins_valid;
    wire [63:0] ins_entry;
    wire       room;
    wire       overflow_write_valid;
    wire [63:0] overflow_write_entry;
    wire       refill_valid;
    wire [63:0] refill_entry;
    wire [1:0] refill_count;
    wire       refill_take;
    wire [63:0] spill_write_entry;
    wire [31:0] threshold;
    wire [31:0] floor_rank;
    wire       floor_valid;
    wire       overflow_busy;
    wire [7:0] free_chunks;
    wire [1:0] write_backlog;

    pifo_insert #(
        .DEPTH (DEPTH)
    ) u_insert (
        .clk                  (clk),
        .rst_n                (~rst),
        .scan_en              (1'b0),
        .desc_accepted        (desc_accepted),
        .desc_valid           (desc_valid),
        .desc_rank            (desc_rank),
        .desc_base            (desc_base),
        .desc_finish          (desc_finish),
        .desc_payload         (desc_payload),
        .array_count          (array_count),
        .array_deq            (array_deq),
        .array_spill_valid    (spill_valid),
        .array_spill_entry    (spill_entry),
        .array_tail_valid     (tail_valid),
        .array_tail_rank      (tail_rank),
        .ins_valid            (ins_valid),
        .ins_entry            (ins_entry),
        .room                 (room),
        .overflow_write_valid (overflow_write_valid),
        .overflow_write_entry (overflow_write_entry),
        .refill_valid         (refill_valid),
        .refill_entry         (refill_entry),
        .refill_count         (refill_count),
        .refill_take          (refill_take),
        .spill_write_entry    (spill_write_entry),
        .threshold            (threshold),
        .overflow_floor       (floor_rank),
        .overflow_floor_valid (floor_valid),
        .overflow_busy        (overflow_busy),
        .overflow_free_chunks (free_chunks),
        .overflow_backlog     (write_backlog)
    );

    pifo_overflow u_overflow (
        .clk              (clk),
        .rst_n            (~rst),
        .scan_en          (1'b0),
        .bucket_shift     (bucket_shift),
        .spill_valid      (spill_valid),
        .spill_entry      (spill_write_entry),
        .desc_write_valid (overflow_write_valid),
        .desc_write_entry (overflow_write_entry),
        .threshold_rank   (threshold),
        .refill_count     (refill_count),
        .refill_take      (refill_take),
        .refill_valid     (refill_valid),
        .refill_entry     (refill_entry),
        .floor_rank       (floor_rank),
        .floor_valid      (floor_valid),
        .busy             (overflow_busy),
        .free_chunks      (free_chunks),
        .write_backlog    (write_backlog)
    );

    integer errors = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, text);
        end
    endtask

    function automatic bit less(input [31:0] a, input [31:0] b);
        bit [29:0] difference;
        if (a[31:30] != b[31:30]) return a[31:30] < b[31:30];
        difference = a[29:0] - b[29:0];
        return difference[29] && difference != 30'h2000_0000;
    endfunction

    function automatic bit less_time(input [31:0] a, input [31:0] b);
        bit [29:0] difference;
        difference = a[29:0] - b[29:0];
        return difference[29];
    endfunction

    bit [1:0] class_of_flow [512];
    bit       mixed_classes = 1'b0;

    // Book-keeping per descriptor (handle = payload[22:0])
    int          flow_of [MAX_HANDLES];
    int          sequence_of [MAX_HANDLES];
    bit [31:0]   rank_of [MAX_HANDLES];
    bit          departed [MAX_HANDLES];
    longint      accepted_at [MAX_HANDLES];
    longint      departed_at [MAX_HANDLES];
    int          next_sequence [512];
    int          last_sequence [512];
    int          handles;
    int          departures;
    int          departure_order [$];
    longint      cycle = 0;

    // Descriptor source: flow and rank of each word the ingress will offer
    int          source_flow [$];
    bit [31:0]   source_rank [$];

    // ALU 2 stand-in: the rank leaves with its two operands, base and finish tag, and is the later
    // of the two. The other operand is equal to it, or 1 to 2^30 earlier (often by a small step),
    // so that both selects, ties and operands on the other side of every register compare are seen.
    int split_count [3];

    task automatic split_rank(input bit [31:0] rank);
        bit [31:0] step;
        bit [31:0] other;
        int shape;
        shape = $urandom_range(2);
        step = ($urandom_range(1) == 0) ? 32'($urandom_range(1, 16)) : 32'($urandom_range(1, 32'h1FFF_FFFF));
        if (rank[31:30] == 2'd0) shape = 2;
        other = (shape == 2) ? rank : {rank[31:30], rank[29:0] - step[29:0]};
        if (less(rank, other)) begin
            fail("rank stand-in: the rank is not the later operand");
        end
        desc_rank <= rank;
        desc_base <= (shape == 0) ? other : rank;
        desc_finish <= (shape == 0) ? rank : other;
        split_count[shape] = split_count[shape] + 1;
    endtask

    // Ingress and rank pipeline model: in_ready is room one cycle late, a flow accepted in one cycle
    // is not accepted in the next (the ingress hold), and the rank reaches ALU 2 three cycles later.
    reg [2:0]  stage_valid = 3'd0;
    reg [31:0] stage_rank [0:2];
    reg [31:0] stage_payload [0:2];
    int        last_accepted_flow = -1;
    int        accepted_count = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            desc_accepted <= 1'b0;
            stage_valid <= 3'd0;
            desc_valid <= 1'b0;
            last_accepted_flow = -1;
        end else begin
            bit take;
            take = room && offer_enable && (source_flow.size() > 0) && (source_flow[0] != last_accepted_flow);
            desc_accepted <= take;
            stage_valid <= {stage_valid[1:0], take};
            stage_rank[1] <= stage_rank[0];
            stage_rank[2] <= stage_rank[1];
            stage_payload[1] <= stage_payload[0];
            stage_payload[2] <= stage_payload[1];
            desc_valid <= stage_valid[2];
            split_rank(stage_rank[2]);
            desc_payload <= stage_payload[2];
            if (take) begin
                int f;
                int h;
                f = source_flow.pop_front();
                h = handles;
                handles = handles + 1;
                flow_of[h] = f;
                sequence_of[h] = next_sequence[f];
                next_sequence[f] = next_sequence[f] + 1;
                rank_of[h] = source_rank.pop_front();
                departed[h] = 1'b0;
                accepted_at[h] = cycle;
                stage_rank[0] <= rank_of[h];
                stage_payload[0] <= {f[8:0], h[22:0]};
                last_accepted_flow = f;
                accepted_count = accepted_count + 1;
            end else begin
                last_accepted_flow = -1;
            end
        end
    end

    // Behavioural sorted array
    bit [63:0] places [$];

    always @(posedge clk) begin
        if (rst) begin
            places.delete();
            array_count <= 8'd0;
            spill_valid <= 1'b0;
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            if (array_deq) begin
                bit [63:0] leaving;
                int h;
                int f;
                leaving = places.pop_front();
                h = leaving[22:0];
                f = leaving[31:23];
                if (h >= handles) begin
                    fail($sformatf("unknown handle %0d left", h));
                end else begin
                    if (departed[h]) begin
                        fail($sformatf("handle %0d left twice", h));
                    end
                    departed[h] = 1'b1;
                    departed_at[h] = cycle;
                    if (flow_of[h] != f || rank_of[h] != leaving[63:32]) begin
                        fail($sformatf("handle %0d left with flow %0d rank %0d", h, f, leaving[63:32]));
                    end
                    if (sequence_of[h] <= last_sequence[f]) begin
                        fail($sformatf("flow %0d: sequence %0d (rank %0d) left after sequence %0d", f, sequence_of[h], rank_of[h], last_sequence[f]));
                    end
                    last_sequence[f] = sequence_of[h];
                    departure_order.push_back(h);
                    departures = departures + 1;
                end
            end
            if (ins_valid) begin
                int position;
                position = places.size();
                for (int i = 0; i < places.size(); i++) begin
                    if (less(ins_entry[63:32], places[i][63:32])) begin
                        position = i;
                        break;
                    end
                end
                places.insert(position, ins_entry);
            end
            if (places.size() > DEPTH) begin
                spill_valid <= 1'b1;
                spill_entry <= places.pop_back();
            end else begin
                spill_valid <= 1'b0;
            end
            array_count <= places.size();
            head_valid <= (places.size() != 0);
            tail_valid <= (places.size() == DEPTH);
            if (places.size() != 0) begin
                tail_rank <= places[places.size() - 1][63:32];
            end
        end
    end

    // Design monitors
    int to_array_count = 0;
    int to_overflow_count = 0;
    int refill_count_total = 0;
    int spill_count = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (u_insert.to_overflow) begin
                to_overflow_count = to_overflow_count + 1;
            end
            if (u_insert.to_array) begin
                to_array_count = to_array_count + 1;
            end
            if (u_insert.take_refill) begin
                refill_count_total = refill_count_total + 1;
            end
            if (spill_valid) begin
                spill_count = spill_count + 1;
            end
            if (u_overflow.allocate && (u_overflow.free_count_q == 8'd0)) begin
                fail("chunk allocated from an empty free list");
            end
            if ({1'b0, u_overflow.queue_kept} + {1'b0, u_overflow.entry_valid} + {1'b0, u_overflow.second_valid} > 3'd3) begin
                fail("write queue overflow");
            end
            if (refill_valid && (u_insert.buffer_count_q == 2'd3) && !refill_take) begin
                fail("refill buffer overflow");
            end
            if (u_overflow.read_go && !u_overflow.read_credit) begin
                fail("read without credit");
            end
        end
    end

    // Floor against every rank in the banks and the refill buffer. An entry counts from its bank
    // write until the array takes it from the buffer. Only the ranks are kept, because the spill
    // exchange moves payloads between equal ranks.
    bit [31:0] held_ranks [$];
    bit [31:0] checked_floor = 32'd0;

    task automatic check_floor(input bit [31:0] rank);
        if (less(rank, floor_rank)) begin
            fail($sformatf("floor %0d above rank %0d held in overflow", floor_rank[29:0], rank[29:0]));
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            held_ranks.delete();
        end else begin
            if (floor_valid && (floor_rank != checked_floor)) begin
                foreach (held_ranks[i]) begin
                    check_floor(held_ranks[i]);
                end
            end
            checked_floor = floor_rank;
            if (u_overflow.write_go) begin
                held_ranks.push_back(u_overflow.queue_entry_q[0][63:32]);
                check_floor(u_overflow.queue_entry_q[0][63:32]);
            end
            if (refill_take) begin
                int found;
                found = -1;
                foreach (held_ranks[i]) begin
                    if ((found < 0) && (held_ranks[i] == u_insert.buffer_first[63:32])) begin
                        found = i;
                    end
                end
                if (found < 0) begin
                    fail("refill of a rank that overflow never held");
                end else begin
                    held_ranks.delete(found);
                end
            end
        end
    end

    // Ranks in each overflow list (16 is the low list) and on their way to the array, in the order
    // the design keeps them: a write joins the front or back of its list, a read takes the front,
    // and the refill buffer gives them up in read order. Each list is a ring of 1,024 places, as
    // many as the banks hold. We use rings rather than an array of queues because Verilator 5.046
    // drops pushes and pops on an element of an unpacked array of queues.
    bit [31:0] list_ranks [17][1024];
    int        list_front [17];
    int        list_size [17];
    bit [31:0] pipe_ranks [$];
    bit [4:0]  pipe_lists [$];
    bit [31:0] read_rank;
    bit        read_pending;
    int        last_moves = 0;

    // After a move into the last bucket, base must lie at or below every rank that bucket holds,
    // and at its lower edge, less than one bucket below its lowest rank. The second half is left
    // out for a bucket that took entries beyond the calendar's reach, since those lie above its
    // range and spills past it go to its front.
    task automatic check_last_move();
        bit [4:0]  target;
        bit [31:0] base;
        bit [31:0] lowest;
        bit [29:0] distance;
        bit        found;
        target = {1'b0, u_overflow.moved_current};
        base = u_overflow.base_next;
        lowest = 32'd0;
        found = 1'b0;
        for (int i = 0; i < list_size[target]; i++) begin
            bit [31:0] rank;
            rank = list_ranks[target][(list_front[target] + i) % 1024];
            if (!found || less(rank, lowest)) lowest = rank;
            found = 1'b1;
        end
        for (int i = 0; i < 3; i++) begin
            if (u_overflow.queue_valid_q[i] && (u_overflow.queue_list_q[i] == target) &&
                (!found || less(u_overflow.queue_entry_q[i][63:32], lowest))) begin
                lowest = u_overflow.queue_entry_q[i][63:32];
                found = 1'b1;
            end
        end
        foreach (pipe_ranks[i]) begin
            if ((pipe_lists[i] == target) && (!found || less(pipe_ranks[i], lowest))) begin
                lowest = pipe_ranks[i];
                found = 1'b1;
            end
        end
        last_moves = last_moves + 1;
        distance = lowest[29:0] - base[29:0];

        if (!found) begin
            fail($sformatf("move into last bucket %0d, which holds nothing", target));
        end else if (less(lowest, base)) begin
            fail($sformatf("move into last bucket %0d: base %0h above its rank %0h", target, base[29:0], lowest[29:0]));
        end else if (!u_overflow.wide_q[target[3:0]] &&
                     ((lowest[31:30] != base[31:30]) || ((distance >> u_overflow.shift_q) != 30'd0))) begin
            fail($sformatf("move into last bucket %0d: base %0h is %0d buckets below its lowest rank %0h",
                           target, base[29:0], distance >> u_overflow.shift_q, lowest[29:0]));
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            for (int l = 0; l < 17; l++) begin
                list_front[l] = 0;
                list_size[l] = 0;
            end
            pipe_ranks.delete();
            pipe_lists.delete();
            read_pending = 1'b0;
        end else begin
            if (u_overflow.move_to_last) begin
                check_last_move();
            end

            // Sizes against the design
            for (int l = 0; l < 17; l++) begin
                if (list_size[l] != int'(u_overflow.count_q[l])) begin
                    fail($sformatf("list model: list %0d holds %0d, design %0d", l, list_size[l], u_overflow.count_q[l]));
                end
            end

            // Read, read data, write, take
            if (read_pending && (refill_entry[63:32] != read_rank)) begin
                fail($sformatf("list model: refill of rank %0h, expected %0h", refill_entry[63:32], read_rank));
            end
            read_pending = 1'b0;
            if (u_overflow.read_go) begin
                int l;
                l = int'(u_overflow.read_bucket);
                if (list_size[l] == 0) begin
                    fail($sformatf("list model: read from empty list %0d", l));
                end else begin
                    read_rank = list_ranks[l][list_front[l]];
                    list_front[l] = (list_front[l] + 1) % 1024;
                    list_size[l] = list_size[l] - 1;
                    read_pending = 1'b1;
                    pipe_ranks.push_back(read_rank);
                    pipe_lists.push_back(5'(l));
                end
            end
            if (u_overflow.write_go) begin
                int l;
                l = int'(u_overflow.write_bucket);
                if (u_overflow.write_front) begin
                    list_front[l] = (list_front[l] + 1023) % 1024;
                    list_ranks[l][list_front[l]] = u_overflow.queue_entry_q[0][63:32];
                end else begin
                    list_ranks[l][(list_front[l] + list_size[l]) % 1024] = u_overflow.queue_entry_q[0][63:32];
                end
                list_size[l] = list_size[l] + 1;
            end
            if (refill_take) begin
                if ((pipe_ranks.size() == 0) || (pipe_ranks[0] != u_insert.buffer_first[63:32])) begin
                    fail("list model: refill taken out of read order");
                end
                if (pipe_ranks.size() != 0) begin
                    void'(pipe_ranks.pop_front());
                    void'(pipe_lists.pop_front());
                end
            end
        end
    end

    // Coverage of the calendar's special cases over the whole run
    int seen_move = 0;
    int seen_move_back = 0;
    int seen_low = 0;
    int seen_passed = 0;
    int seen_anchor_last = 0;
    int seen_capped = 0;
    int seen_blocked = 0;
    int seen_shared = 0;
    int seen_new_front = 0;
    int seen_back_in_pipe = 0;
    int seen_back_into_last = 0;

    always @(posedge clk) begin
        if (!rst) begin
            seen_move += int'(u_overflow.move);
            seen_move_back += int'(u_overflow.move_back);
            seen_low += int'(u_overflow.spill_low) + int'(u_overflow.desc_low);
            seen_passed += int'(u_overflow.spill_passed) + int'(u_overflow.desc_passed);
            seen_anchor_last += int'(u_overflow.anchor_last);
            seen_capped += int'(u_overflow.spill_valid && (u_overflow.spill_offset != u_overflow.spill_mapped));
            seen_blocked += int'(u_overflow.read_blocked && u_overflow.read_credit);
            seen_shared += int'(u_overflow.read_go && u_overflow.read_same_bucket);
            seen_new_front += int'(u_overflow.write_go && u_overflow.write_new_front);
            seen_back_in_pipe += int'(u_overflow.move_back && u_overflow.low_valid_q && u_overflow.in_pipe[16]);
            seen_back_into_last += int'(u_overflow.move_back && !u_overflow.occupied_turned[4'd15 - u_overflow.back_steps] &&
                                        ((u_overflow.spill_filed && !u_overflow.spill_below &&
                                          (u_overflow.spill_list == {1'b0, u_overflow.back_current + 4'd15})) ||
                                         (u_overflow.desc_filed && !u_overflow.desc_below &&
                                          (u_overflow.desc_list == {1'b0, u_overflow.back_current + 4'd15}))));
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : bank_check
            always @(posedge clk) begin
                if (u_overflow.bank[g].u_sram.read_enable && u_overflow.bank[g].u_sram.write_enable &&
                    (u_overflow.bank[g].u_sram.read_address == u_overflow.bank[g].u_sram.write_address)) begin
                    fail($sformatf("bank %0d: read and write of row %0d in one cycle", g, u_overflow.bank[g].u_sram.read_address));
                end
            end
        end
    endgenerate

    // Test helpers
    task automatic start(input string name, input [4:0] shift);
        @(negedge clk);
        rst = 1'b1;
        offer_enable = 1'b0;
        deq_enable = 1'b0;
        bucket_shift = shift;
        source_flow.delete();
        source_rank.delete();
        for (int f = 0; f < 512; f++) begin
            next_sequence[f] = 0;
            last_sequence[f] = -1;
        end
        handles = 0;
        departures = 0;
        accepted_count = 0;
        departure_order.delete();
        to_array_count = 0;
        to_overflow_count = 0;
        refill_count_total = 0;
        spill_count = 0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        $display("-- %s", name);
    endtask

    task automatic offer(input int flow, input [31:0] rank);
        source_flow.push_back(flow);
        source_rank.push_back({mixed_classes ? class_of_flow[flow] : 2'd2, rank[29:0]});
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Offer everything, let the pipeline and overflow settle
    task automatic wait_offered(input int limit);
        int waited;
        waited = 0;
        while ((source_flow.size() != 0) && (waited < limit)) begin
            @(negedge clk);
            waited = waited + 1;
        end
        wait_cycles(20);
    endtask

    task automatic drain(input int limit);
        int waited;
        offer_enable = 1'b1;
        deq_enable = 1'b1;
        waited = 0;
        while (((departures != handles) || (source_flow.size() != 0)) && (waited < limit)) begin
            @(negedge clk);
            waited = waited + 1;
        end
        wait_cycles(20);
        if (departures != handles || source_flow.size() != 0) begin
            fail($sformatf("drain: %0d of %0d left, %0d not offered", departures, handles, source_flow.size()));
        end
        for (int h = 0; h < handles; h++) begin
            if (!departed[h]) begin
                fail($sformatf("handle %0d (flow %0d rank %0d) never left", h, flow_of[h], rank_of[h]));
                break;
            end
        end
        if (overflow_busy || u_insert.busy_q || (u_overflow.free_count_q != 8'd128)) begin
            fail($sformatf("not idle after drain: busy %0d free chunks %0d", overflow_busy, u_overflow.free_count_q));
        end
    endtask

    // Largest rank by which a departure exceeds a later one
    function automatic longint worst_inversion(input int first_handle);
        longint worst;
        bit [31:0] highest;
        bit started;
        worst = 0;
        highest = 0;
        started = 1'b0;
        for (int i = 0; i < departure_order.size(); i++) begin
            bit [31:0] r;
            if (departure_order[i] < first_handle) begin
                continue;
            end
            r = rank_of[departure_order[i]];
            if (!started) begin
                highest = r;
                started = 1'b1;
            end
            if (less(r, highest)) begin
                if (longint'(30'(highest - r)) > worst) begin
                    worst = longint'(30'(highest - r));
                end
            end else begin
                highest = r;
            end
        end
        return worst;
    endfunction

    int unsigned seed = 1;

    function automatic int unsigned random_below(input int unsigned limit);
        seed = seed * 1103515245 + 12345;
        return (seed >> 8) % limit;
    endfunction

    initial begin
        // Exact order while nothing overflowed
        start("exact order without overflow", 5'd8);
        for (int i = 0; i < 60; i++) begin
            offer(i, 1000 + random_below(40) * 10);
        end
        offer_enable = 1'b1;
        wait_offered(500);
        if (to_overflow_count != 0 || spill_count != 0) begin
            fail("overflow used with at most DEPTH waiting");
        end
        drain(1000);
        for (int i = 1; i < departure_order.size(); i++) begin
            int a;
            int b;
            a = departure_order[i-1];
            b = departure_order[i];
            if (less(rank_of[b], rank_of[a]) || ((rank_of[a] == rank_of[b]) && (b < a))) begin
                fail($sformatf("order: rank %0d (handle %0d) left before rank %0d (handle %0d)", rank_of[a], a, rank_of[b], b));
            end
        end

        // Equal-rank stream after a spill: one flow's packets stay in order
        start("R2 equal-rank stream", 5'd4);
        for (int i = 0; i < DEPTH; i++) begin
            offer(i, 100);
        end
        offer(100, 100);
        for (int i = 0; i < 300; i++) begin
            offer(200 + (i % 200), 100 + i / 200);
            offer(100, 101 + i);
        end
        offer_enable = 1'b1;
        wait_cycles(150);
        deq_enable = 1'b1;
        drain(4000);
        $display("   to array %0d, to overflow %0d, spills %0d, refills %0d", to_array_count, to_overflow_count, spill_count, refill_count_total);

        // Sustained rate with every arrival bound for overflow, with few and with many bucket changes
        for (int width = 0; width < 2; width++) begin
            int deq_cycles;
            int measured;
            int first;
            start($sformatf("R3 all arrivals to overflow at full rate, bucket width %0d", (width == 0) ? 256 : 4), (width == 0) ? 5'd8 : 5'd2);
            for (int i = 0; i < 600; i++) begin
                offer(i % 512, 10000 + 2 * i);
            end
            offer_enable = 1'b1;
            wait_offered(2000);
            first = to_array_count;
            for (int i = 0; i < 4000; i++) begin
                offer((600 + i) % 512, 20000 + 2 * i);
            end
            deq_enable = 1'b1;
            wait_cycles(200);
            first = to_array_count;
            deq_cycles = 0;
            measured = 0;
            for (int i = 0; i < 3000; i++) begin
                @(negedge clk);
                measured = measured + 1;
                if (array_deq) begin
                    deq_cycles = deq_cycles + 1;
                end
            end
            $display("   dequeue_rate_pct %0d (%0d of %0d cycles), descriptors to array %0d, accepted %0d", (100 * deq_cycles) / measured, deq_cycles, measured, to_array_count - first, accepted_count);
            if (deq_cycles != measured) begin
                fail("dequeue rate below one per cycle with every arrival bound for overflow");
            end
            if (to_array_count != first) begin
                fail("an overflow-bound descriptor went to the array");
            end
            drain(10000);
        end

        // Single-bucket burst with credit stopped
        begin
            int fall;
            start("R4 burst into one bucket", 5'd8);
            for (int i = 0; i < 1200; i++) begin
                offer(i % 512, 50000 + i / 512);
            end
            offer_enable = 1'b1;
            fall = 0;
            for (int i = 0; i < 3000; i++) begin
                @(negedge clk);
                if (!room && (fall == 0) && (handles > DEPTH)) begin
                    fall = handles;
                end
            end
            $display("   room fell with %0d accepted (floor DEPTH + 960 = %0d), free chunks %0d", fall, DEPTH + 960, free_chunks);
            if (fall < DEPTH + 960) begin
                fail("room fell below DEPTH + 960 with one bucket");
            end
            drain(10000);
        end

        // Burst spread over the calendar
        begin
            int fall;
            start("R4 burst over sixteen buckets", 5'd8);
            for (int i = 0; i < 1200; i++) begin
                offer(i % 512, 60000 + (i % 16) * 256 + i / 512);
            end
            offer_enable = 1'b1;
            fall = 0;
            for (int i = 0; i < 3000; i++) begin
                @(negedge clk);
                if (!room && (fall == 0) && (handles > DEPTH)) begin
                    fall = handles;
                end
            end
            $display("   room fell with %0d accepted (floor DEPTH + 736 = %0d)", fall, DEPTH + 736);
            if (fall < DEPTH + 736) begin
                fail("room fell below DEPTH + 736");
            end
            drain(10000);
        end

        // Pointer skips empty buckets while overflow-bound descriptors arrive
        begin
            int late;
            longint worst_wait;
            start("R5 descriptors below the next bucket during a pointer move", 5'd6);
            for (int i = 0; i < DEPTH; i++) begin
                offer(i, 100 + i);
            end
            for (int i = 0; i < 5; i++) begin
                offer(100 + i, 2000 + i);
            end
            for (int i = 0; i < 300; i++) begin
                offer(200 + i, 2112 + (i % 60));
            end
            offer_enable = 1'b1;
            wait_offered(2000);
            deq_enable = 1'b1;
            for (int i = 0; i < 40; i++) begin
                offer(10 + i, 2050 + i);
                offer(64 + (i % 30), 3000 + i);
            end
            wait_offered(2000);
            drain(4000);
            worst_wait = 0;
            for (int h = 0; h < handles; h++) begin
                if ((rank_of[h][29:0] >= 2050) && (rank_of[h][29:0] < 2112) && (departed_at[h] - accepted_at[h] > worst_wait)) begin
                    worst_wait = departed_at[h] - accepted_at[h];
                end
            end
            $display("   longest wait of a bucket-1 descriptor %0d cycles", worst_wait);
            if (worst_wait > 150) begin
                fail("a descriptor waited behind the bucket the pointer moved to");
            end
        end

        // Quiet spell far beyond the calendar, then a burst; then a move into the clamped bucket
        begin
            longint inversion;
            start("R6 re-anchoring after a quiet spell", 5'd10);
            offer_enable = 1'b1;
            deq_enable = 1'b1;
            for (int i = 0; i < 100; i++) begin
                offer(i, 10000 * i);
            end
            wait_offered(1000);
            deq_enable = 1'b0;
            for (int i = 0; i < 450; i++) begin
                offer(i, 1000000 + random_below(12000));
            end
            for (int i = 0; i < 40; i++) begin
                offer(450 + i, 1000000 + random_below(3000));
            end
            wait_offered(3000);
            drain(6000);
            inversion = worst_inversion(0);
            $display("   worst inversion %0d rank units (bucket width %0d)", inversion, 1 << 10);
            if (inversion >= (1 << 10)) begin
                fail("departures out of order by a bucket width or more");
            end

            // Entries far beyond reach wait in the last bucket. Once the pointer moves there, base
            // is re-anchored and later descriptors in that range are sorted into buckets again.
            begin
                int anchors;
                int later;
                start("R6 pointer move into the clamped last bucket", 5'd6);
                for (int i = 0; i < DEPTH; i++) begin
                    offer(i, 10 + i);
                end
                for (int i = 0; i < 30; i++) begin
                    offer(100 + i, 5000 + i);
                end
                for (int i = 0; i < 100; i++) begin
                    offer(200 + i, 900000 + random_below(900));
                end
                anchors = seen_anchor_last;
                offer_enable = 1'b1;
                wait_offered(2000);
                deq_enable = 1'b1;
                wait_cycles(60);
                deq_enable = 1'b0;
                later = handles;
                for (int i = 0; i < 200; i++) begin
                    offer(300 + i, 900000 + random_below(900));
                end
                wait_offered(2000);
                drain(6000);
                inversion = worst_inversion(later);
                $display("   re-anchored %0d times, worst inversion among later descriptors %0d (bucket width 64)", seen_anchor_last - anchors, inversion);
                if ((seen_anchor_last == anchors) || (inversion >= 64)) begin
                    fail("no re-anchoring into the clamped last bucket");
                end
            end
        end

        // Random traffic in bursts: credit stopped and restarted, ranks from just above virtual time
        // to far beyond the calendar, bucket width changed while overflow is in use
        for (int run = 0; run < 24; run++) begin
            bit [31:0] finish [512];
            bit [31:0] now;
            int flows;
            int spread;
            int rate;
            start($sformatf("random traffic %0d", run), 5'(2 + 2 * (run % 4)));
            mixed_classes = run >= 16;
            for (int f = 0; f < 512; f++) class_of_flow[f] = 2'(random_below(3));
            flows = 8 + random_below(500);
            spread = 4 << random_below(14);
            now = 32'h3fff_0000 + random_below(100000);
            for (int f = 0; f < 512; f++) begin
                finish[f] = now;
            end
            offer_enable = 1'b1;
            rate = 50;
            for (int step = 0; step < 6000; step++) begin
                @(negedge clk);
                if (random_below(200) == 0) begin
                    rate = random_below(4) * 40;
                end
                deq_enable = (random_below(100) < rate);
                if (source_flow.size() < 4) begin
                    int f;
                    bit [31:0] start_tag;
                    f = random_below(flows);
                    start_tag = less_time(finish[f], now) ? now : finish[f];
                    finish[f] = start_tag + 1 + random_below(spread);
                    if (random_below(50) == 0) begin
                        finish[f] = finish[f] + random_below(64 * spread);
                    end
                    offer(f, start_tag);
                    now = now + random_below(4);
                end
                if (step == 3000) begin
                    bucket_shift = 5'(2 + random_below(12));
                end
            end
            drain(30000);
        end

        // Step back while the low list's last entry is on its way to the refill buffer. With base 8
        // and four-unit buckets, the array is full of rank 4, and A (9) from bucket 0 and B (12)
        // from bucket 1 wait in the refill buffer. A dequeue in H's ALU 2 cycle lets A into the
        // array, so the pointer moves to bucket 1 just as H (11) is filed into bucket 0, and H joins
        // the low list. G (8) follows three cycles behind H, after H has been read from the low
        // list, and the calendar steps back to base 8 for it. The floor must come down to 8 with
        // base, or G's next descriptor (8) goes to the array and leaves ahead of G.
        begin
            int handle_h;
            int backs_before;
            start("step back while the low list's entry is on its way", 5'd2);
            mixed_classes = 1'b0;
            offer_enable = 1'b1;
            for (int i = 0; i < DEPTH; i++) begin
                offer(i, 4);
            end
            wait_offered(500);
            offer(100, 9);
            wait_offered(100);
            offer(101, 12);
            wait_offered(100);
            if ((u_overflow.current_q != 4'd0) || (u_overflow.base_q[29:0] != 30'd8) || (u_insert.buffer_count_q != 2'd2)) begin
                fail($sformatf("set-up: pointer %0d base %0d refill buffer %0d", u_overflow.current_q, u_overflow.base_q[29:0], u_insert.buffer_count_q));
            end

            // H, then G three cycles behind it
            backs_before = seen_back_in_pipe;
            handle_h = handles;
            offer(102, 11);
            while (handles == handle_h) begin
                @(negedge clk);
            end
            wait_cycles(2);
            offer(103, 8);
            while (!(desc_valid && (desc_payload[22:0] == 23'(handle_h)))) begin
                @(negedge clk);
            end
            deq_enable = 1'b1;
            @(negedge clk);
            deq_enable = 1'b0;
            wait_cycles(20);
            if (seen_back_in_pipe == backs_before) begin
                fail("no step back while the low list's entry was on its way");
            end
            offer(103, 8);
            wait_offered(100);
            drain(2000);
        end

        // Step back by k buckets, then a pointer move into the new last bucket. The array is full
        // of rank 0x100, base sits at flow 1's rank (0x3fff) and the refill buffer holds flow 1's
        // three descriptors. Flow 2 waits 15 - k buckets above base, in the bucket that the step
        // back makes the last one (flow 1's own when k is 15). One more rank 0x100 spills to the
        // low list, and a dequeue starts it towards the refill. A descriptor k buckets below base
        // then finds the low list empty and the top k buckets free, and the calendar steps back.
        // Once that descriptor has left, the pointer moves into flow 2's bucket, and base must
        // come to that bucket's lower edge. Otherwise flow 2's later spills map 15 buckets away
        // from the rest of the flow.
        for (int run = 0; run < 2; run++) begin
            int steps;
            int width;
            int backs_before;
            int anchors_before;
            int waited;
            bit [29:0] edge_rank;
            steps = (run == 0) ? 15 : 5;
            start($sformatf("step back by %0d buckets, then a move into the last bucket", steps), (run == 0) ? 5'd0 : 5'd2);
            mixed_classes = 1'b0;
            width = 1 << bucket_shift;
            edge_rank = 30'h3fff & ~30'(width - 1);
            offer_enable = 1'b1;
            for (int i = 0; i < DEPTH; i++) begin
                offer(10 + i, 32'h100);
            end
            wait_offered(500);
            for (int i = 0; i < 3; i++) begin
                offer(1, 32'h3fff);
            end
            for (int i = 0; i < 12; i++) begin
                offer(2, 32'(edge_rank + 30'((15 - steps) * width)));
            end
            wait_offered(200);
            offer(10 + DEPTH, 32'h100);
            wait_offered(100);
            if ((u_overflow.base_q[29:0] != edge_rank) || (u_insert.buffer_count_q != 2'd3) || !u_overflow.low_valid_q) begin
                fail($sformatf("set-up: base %0h refill buffer %0d low list %0d", u_overflow.base_q[29:0], u_insert.buffer_count_q, u_overflow.low_valid_q));
            end

            // Low list on its way, then the descriptor below base
            deq_enable = 1'b1;
            @(negedge clk);
            deq_enable = 1'b0;
            wait_cycles(4);
            backs_before = seen_move_back;
            offer(3, 32'(edge_rank - 30'(steps * width)));
            wait_offered(100);
            if ((seen_move_back == backs_before) || (u_overflow.base_q[29:0] != edge_rank - 30'(steps * width))) begin
                fail($sformatf("no step back by %0d buckets: base %0h", steps, u_overflow.base_q[29:0]));
            end

            // Move into the last bucket, then spills of flow 2
            anchors_before = seen_anchor_last;
            deq_enable = 1'b1;
            waited = 0;
            while ((seen_anchor_last == anchors_before) && (waited < 100)) begin
                @(negedge clk);
                waited = waited + 1;
            end
            deq_enable = 1'b0;
            if (seen_anchor_last == anchors_before) begin
                fail("no move into the last bucket after the step back");
            end
            wait_cycles(20);
            offer(11 + DEPTH, 32'h100);
            offer(12 + DEPTH, 32'h100);
            wait_offered(100);
            drain(2000);
        end

        // Step back in the cycle that files the other entry into the new last bucket. With
        // four-unit buckets, E (0x1000) is refilled from bucket 0 and then sits at the array's
        // tail, and the pointer moves on to flow 2 in bucket 5 (base 0x1014). D1 (0x200) pushes E
        // out and D2 (0x103d) follows a cycle behind, so both are filed in one cycle: E five
        // buckets below base, and D2 ten buckets above it, into the bucket that the step back
        // makes the last one and that is otherwise empty. D2 is not queued yet in that cycle, so
        // the step back alone cannot see it. D3 (0x10a0) is then clamped into the last bucket,
        // and once E has left, the pointer moves there. Base must then come to rest at or below D2.
        begin
            int backs_before;
            int anchors_before;
            int waited;
            bit waiting;
            start("step back with the other entry filed into the new last bucket", 5'd2);
            mixed_classes = 1'b0;
            offer_enable = 1'b1;
            for (int i = 0; i < DEPTH; i++) begin
                offer(10 + i, 32'h100);
            end
            wait_offered(500);
            offer(1, 32'h1000);
            wait_offered(100);
            for (int i = 0; i < 3; i++) begin
                offer(2, 32'h1014 + 32'(i));
            end
            wait_offered(100);
            if ((u_overflow.current_q != 4'd0) || (u_overflow.base_q[29:0] != 30'h1000) ||
                (u_insert.buffer_count_q != 2'd3) || (u_overflow.count_q[5] != 11'd1)) begin
                fail($sformatf("set-up: pointer %0d base %0h refill buffer %0d bucket 5 holds %0d",
                               u_overflow.current_q, u_overflow.base_q[29:0], u_insert.buffer_count_q, u_overflow.count_q[5]));
            end

            // E into the array, pointer on to bucket 5
            deq_enable = 1'b1;
            @(negedge clk);
            deq_enable = 1'b0;
            wait_cycles(10);
            if ((u_overflow.current_q != 4'd5) || (u_overflow.base_q[29:0] != 30'h1014) ||
                (tail_rank[29:0] != 30'h1000) || (u_insert.buffer_count_q != 2'd3) || u_overflow.low_valid_q) begin
                fail($sformatf("set-up: pointer %0d base %0h array tail %0h refill buffer %0d low list %0d",
                               u_overflow.current_q, u_overflow.base_q[29:0], tail_rank[29:0], u_insert.buffer_count_q, u_overflow.low_valid_q));
            end

            // D1 and D2 on consecutive cycles
            backs_before = seen_back_into_last;
            offer(3, 32'h200);
            offer(4, 32'h103d);
            wait_offered(100);
            if ((seen_back_into_last == backs_before) || (u_overflow.current_q != 4'd0) ||
                (u_overflow.base_q[29:0] != 30'h1000) || (u_overflow.count_q[15] != 11'd1)) begin
                fail($sformatf("no step back with D2 filed into the new last bucket: pointer %0d base %0h bucket 15 holds %0d",
                               u_overflow.current_q, u_overflow.base_q[29:0], u_overflow.count_q[15]));
            end

            // D3 beyond the calendar's reach
            offer(5, 32'h10a0);
            wait_offered(100);
            if ((u_overflow.count_q[15] != 11'd2) || !u_overflow.last_min_valid_q || (u_overflow.current_q != 4'd0)) begin
                fail($sformatf("set-up: bucket 15 holds %0d, last bucket minimum valid %0d, pointer %0d",
                               u_overflow.count_q[15], u_overflow.last_min_valid_q, u_overflow.current_q));
            end

            // Dequeues stop once E is taken, so D2 still waits in the refill buffer when the
            // pointer moves into the last bucket two cycles later.
            anchors_before = seen_anchor_last;
            deq_enable = 1'b1;
            waited = 0;
            while (!(refill_take && (u_insert.buffer_first[61:32] == 30'h1000)) && (waited < 100)) begin
                @(negedge clk);
                waited = waited + 1;
            end
            @(negedge clk);
            deq_enable = 1'b0;
            wait_cycles(4);
            if (seen_anchor_last == anchors_before) begin
                fail("no move into the last bucket after the step back");
            end
            waiting = 1'b0;
            foreach (held_ranks[i]) begin
                if (held_ranks[i][29:0] == 30'h103d) waiting = 1'b1;
            end
            if (!waiting) begin
                fail("set-up: D2 left overflow before the move into the last bucket");
            end
            drain(2000);
        end

        $display("coverage: moves %0d, steps back %0d, low list %0d, passed %0d, anchors into last %0d, moves into last %0d, capped spills %0d, held reads %0d, shared read+write %0d, front chunks %0d",
                 seen_move, seen_move_back, seen_low, seen_passed, seen_anchor_last, last_moves, seen_capped, seen_blocked, seen_shared, seen_new_front);
        $display("rank operands: finish later %0d, base later %0d, equal %0d", split_count[0], split_count[1], split_count[2]);
        for (int shape = 0; shape < 3; shape++) begin
            if (split_count[shape] == 0) begin
                fail("an ALU 2 operand shape was never offered");
            end
        end
        $display("%s: %0d errors", (errors == 0) ? "PASS" : "FAIL", errors);
        $finish;
    end

endmodule
