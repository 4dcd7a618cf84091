// =============================================================================
// joliet_cix_tb.sv    Self-checking top-level testbench of Joliet-CIX
// =============================================================================

`timescale 1ns/1ps

// The reference model and the scoreboard live in a class, because Verilator
// inlines module tasks and functions at every call and class methods it does
// not.
package cix_bench_pkg;

    // =========================================================================
    // Failure reporting
    // =========================================================================

    int failures = 0;

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
        if (failures >= 20) begin
            $display("BENCH FAIL %0d failures, run stopped", failures);
            $finish;
        end
    endfunction

    function automatic void note(input string message);
        $display("%0.3f ns: %s", $realtime, message);
    endfunction

    // =========================================================================
    // Hash and word formats
    // =========================================================================

    function automatic logic [15:0] rotate_left16(input logic [15:0] value, input int amount);
        return (value << amount) | (value >> (16 - amount));
    endfunction

    function automatic logic [15:0] round_function(input logic [15:0] value);
        return (rotate_left16(value, 1) & rotate_left16(value, 8)) ^ rotate_left16(value, 2);
    endfunction

    function automatic logic [15:0] round_key(input logic [31:0] key, input int round);
        case (round)
            0:       return key[15:0];
            1:       return key[31:16];
            default: return key[15:0] ^ key[31:16];
        endcase
    endfunction

    function automatic logic [31:0] flow_hash(input logic [31:0] digest, input logic [31:0] key);
        logic [15:0] left;
        logic [15:0] right;
        logic [15:0] next_right;

        left  = digest[31:16];
        right = digest[15:0];
        for (int round = 0; round < 3; round++) begin
            next_right = left ^ round_function(right ^ round_key(key, round));
            left       = right;
            right      = next_right;
        end
        return {left, right};
    endfunction

    // Runs the rounds backwards, so that a test can choose bucket and tag.
    function automatic logic [31:0] flow_unhash(input logic [31:0] hash, input logic [31:0] key);
        logic [15:0] left;
        logic [15:0] right;
        logic [15:0] previous_left;

        left  = hash[31:16];
        right = hash[15:0];
        for (int round = 2; round >= 0; round--) begin
            previous_left = right ^ round_function(left ^ round_key(key, round));
            right         = left;
            left          = previous_left;
        end
        return {left, right};
    endfunction

    function automatic logic [31:0] digest_for(input logic [31:0] key, input int bank,
                                               input int set, input logic [21:0] tag);
        logic [1:0] bank_field;
        logic [7:0] set_field;

        bank_field = bank[1:0];
        set_field  = set[7:0];
        return flow_unhash({tag, set_field, bank_field}, key);
    endfunction

    function automatic logic [127:0] interior_entry(input logic [127:0] first_word,
                                                    input int child_page, input int child_entries);
        logic [15:0] page;
        logic [15:0] entries;

        page    = child_page[15:0];
        entries = child_entries[15:0];
        return {first_word[127:32], page, entries};
    endfunction

    // =========================================================================
    // Random source
    // =========================================================================

    // xorshift64*, so that a seed gives the same traffic in every simulator
    class random_source;
        logic [63:0] state;

        function new(input logic [63:0] start);
            reseed(start);
        endfunction

        function void reseed(input logic [63:0] start);
            state = start ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 64'h0)
                state = 64'h1;
        endfunction

        function logic [63:0] next64();
            state = state ^ (state >> 12);
            state = state ^ (state << 25);
            state = state ^ (state >> 27);
            return state * 64'h2545_F491_4F6C_DD1D;
        endfunction

        function logic [31:0] next32();
            logic [63:0] value;

            value = next64();
            return value[63:32];
        endfunction

        function int range(input int low, input int high);
            logic [31:0] value;

            value = next32();
            return low + int'(value % 32'(high - low + 1));
        endfunction

        function bit chance(input int percent);
            return range(0, 99) < percent;
        endfunction
    endclass

    // =========================================================================
    // Reference model and scoreboard
    // =========================================================================

    typedef struct packed {
        logic [255:0] data;
        logic [31:0]  keep;
        logic         last;
        logic         segment_final;
        int unsigned  epoch;
        longint       index;
    } beat_t;

    class index_model;

        // ---------------------------------------------------------------------
        // Table, configuration in use and counters
        // ---------------------------------------------------------------------

        logic [127:0] bucket [4][256];

        logic [31:0]  seed_current;
        logic [31:0]  seed_next;
        bit           seed_pending;
        int           segment_pages_core;
        int           register_segment_pages;
        logic [31:0]  register_seed;
        int           segment_number;
        int           sequence_count;

        longint       count_descriptors;
        longint       count_hits;
        longint       count_evictions;
        longint       count_flush_records;
        longint       count_leaf_pages;
        longint       count_segments;

        // ---------------------------------------------------------------------
        // Open pages and eviction pairing
        // ---------------------------------------------------------------------

        logic [127:0] leaf_entries [$];
        int           leaf_page_number;

        logic [127:0] level1_entries [$];
        int           level1_page_number;

        logic [127:0] level2_entries [$];

        logic [127:0] evict_odd;
        bit           evict_odd_valid;
        logic [255:0] evict_held;
        bit           evict_held_valid;
        logic [127:0] last_record;
        logic [127:0] flush_log [$];

        // ---------------------------------------------------------------------
        // Expected and seen traffic
        // ---------------------------------------------------------------------

        // An epoch is one segment as the bench numbers it, also across resets.
        int unsigned  epoch;
        beat_t        expected_beats [4][$];
        beat_t        observed_beats [4][$];
        longint       beat_index;
        longint       epoch_first [int unsigned];
        longint       epoch_last  [int unsigned];
        longint       epoch_final [int unsigned];

        logic [127:0] pending_descriptors [$];
        logic [47:0]  observed_responses [$];
        logic [351:0] vector_queue [$];
        longint       responses_checked;
        longint       beats_checked;

        // A line reset leaves a leading part of the unanswered descriptors
        // inserted. Commits wait until a counter read tells how many.
        bit           commit_hold;
        int           doubtful_count;
        int           doubtful_limit;

        // A SEED write that meets the apply step of a segment end may be
        // applied at that end or the next. Commits wait until a STATUS read
        // tells which.
        bit           seed_undecided;

        // A ROLLOVER written while inserts wait for their responses ends the
        // segment after the insert count that DESCRIPTORS gave.
        longint       segment_end_insert = -1;

        function new();
            power_up();
        endfunction

        function void power_up();
            foreach (bucket[bank, set])
                bucket[bank][set] = '0;
            seed_current           = '0;
            seed_next              = '0;
            seed_pending           = 0;
            segment_pages_core     = 32'h0000_FFFF;
            register_segment_pages = 32'h0000_FFFF;
            register_seed          = '0;
            segment_number         = 0;
            sequence_count         = 0;
            leaf_entries.delete();
            level1_entries.delete();
            level2_entries.delete();
            leaf_page_number       = 0;
            level1_page_number     = 0;
            evict_odd_valid        = 0;
            evict_held_valid       = 0;
            count_descriptors      = 0;
            count_hits             = 0;
            count_evictions        = 0;
            count_flush_records    = 0;
            count_leaf_pages       = 0;
            count_segments         = 0;
            seed_undecided         = 0;
            segment_end_insert     = -1;
            epoch++;
        endfunction

        // ---------------------------------------------------------------------
        // Egress expectations
        // ---------------------------------------------------------------------

        function void expect_beat(input int tdest, input logic [127:0] lower, input logic [127:0] upper,
                                  input bit half, input bit last, input bit segment_final);
            beat_t beat;

            beat.data          = half ? {128'b0, lower} : {upper, lower};
            beat.keep          = half ? 32'h0000_FFFF : 32'hFFFF_FFFF;
            beat.last          = last;
            beat.segment_final = segment_final;
            beat.epoch         = epoch;
            beat.index         = 0;
            expected_beats[tdest].push_back(beat);
            compare_beats(tdest);
        endfunction

        function void expect_page(input int tdest, input logic [127:0] entries [$], input bit segment_final);
            int count;
            int beats;

            count = entries.size();
            beats = (count + 1) / 2;
            for (int k = 0; k < beats; k++) begin
                if (2 * k + 1 < count)
                    expect_beat(tdest, entries[2 * k], entries[2 * k + 1], 0, k == beats - 1,
                                segment_final && k == beats - 1);
                else
                    expect_beat(tdest, entries[2 * k], '0, 1, 1, segment_final);
            end
        endfunction

        // ---------------------------------------------------------------------
        // Pages and promotion
        // ---------------------------------------------------------------------

        function void seal_level2();
            if (level2_entries.size() == 0)
                return;
            expect_page(2, level2_entries, 1);
            level2_entries.delete();
        endfunction

        function void seal_level1();
            if (level1_entries.size() == 0)
                return;
            expect_page(1, level1_entries, 0);
            level2_entries.push_back(interior_entry(level1_entries[0], level1_page_number,
                                                    level1_entries.size()));
            level1_page_number++;
            level1_entries.delete();
        endfunction

        function void seal_leaf();
            if (leaf_entries.size() == 0)
                return;
            expect_page(0, leaf_entries, 0);
            level1_entries.push_back(interior_entry(leaf_entries[0], leaf_page_number, leaf_entries.size()));
            leaf_page_number++;
            count_leaf_pages++;
            leaf_entries.delete();
            if (level1_entries.size() == 256)
                seal_level1();
        endfunction

        // ---------------------------------------------------------------------
        // Eviction records
        // ---------------------------------------------------------------------

        function logic [127:0] eviction_record(input bit flush, input int bank, input int set,
                                               input logic [63:0] head);
            logic [15:0] segment_field;
            logic [7:0]  set_field;
            logic [1:0]  bank_field;

            segment_field = segment_number[15:0];
            set_field     = set[7:0];
            bank_field    = bank[1:0];
            return {7'b0, flush, segment_field, seed_current, set_field, bank_field, head[61:0]};
        endfunction

        // The newest complete beat is held back until the next record shows
        // that it is not the last beat of its segment.
        function void issue_record(input logic [127:0] record);
            last_record = record;
            count_evictions++;
            if (evict_held_valid) begin
                expect_beat(3, evict_held[127:0], evict_held[255:128], 0, 0, 0);
                evict_held_valid = 0;
            end
            if (!evict_odd_valid) begin
                evict_odd       = record;
                evict_odd_valid = 1;
                return;
            end
            evict_held       = {record, evict_odd};
            evict_held_valid = 1;
            evict_odd_valid  = 0;
        endfunction

        function void close_evictions(input bit segment_final);
            if (evict_held_valid)
                expect_beat(3, evict_held[127:0], evict_held[255:128], 0, !evict_odd_valid,
                            segment_final && !evict_odd_valid);
            if (evict_odd_valid)
                expect_beat(3, evict_odd, '0, 1, 1, segment_final);
            evict_held_valid = 0;
            evict_odd_valid  = 0;
        endfunction

        // Flush order: sets in ascending order, the four banks of a set in
        // bank order, way 0 before way 1.
        function void flush_table();
            logic [63:0] head;

            for (int set = 0; set < 256; set++) begin
                for (int bank = 0; bank < 4; bank++) begin
                    for (int way = 0; way < 2; way++) begin
                        head = way == 0 ? bucket[bank][set][63:0] : bucket[bank][set][127:64];
                        if (head[63]) begin
                            issue_record(eviction_record(1, bank, set, head));
                            flush_log.push_back(last_record);
                            count_flush_records++;
                        end
                    end
                    bucket[bank][set] = '0;
                end
            end
        endfunction

        // ---------------------------------------------------------------------
        // Segment end
        // ---------------------------------------------------------------------

        function void segment_end();
            bit has_level2;

            seal_leaf();
            if (seed_pending)
                flush_table();
            has_level2 = level1_entries.size() > 0 || level2_entries.size() > 0;
            close_evictions(!has_level2);
            seal_level1();
            seal_level2();
            if (seed_pending) begin
                seed_current = seed_next;
                seed_pending = 0;
            end
            segment_number++;
            leaf_page_number   = 0;
            level1_page_number = 0;
            count_segments++;
            epoch++;
        endfunction

        // ---------------------------------------------------------------------
        // Insert
        // ---------------------------------------------------------------------

        function logic [47:0] commit_insert(input logic [127:0] descriptor, input bit respond);
            logic [31:0] hash;
            int          bank;
            int          set;
            logic [21:0] tag;
            logic [63:0] way [2];
            logic [63:0] fresh;
            bit          found;
            bit          evicted;
            logic [39:0] predecessor;
            int          victim;
            logic [127:0] record;
            logic [5:0]  sequence_field;

            hash        = flow_hash(descriptor[31:0], seed_current);
            bank        = int'(hash[1:0]);
            set         = int'(hash[9:2]);
            tag         = hash[31:10];
            way[0]      = bucket[bank][set][63:0];
            way[1]      = bucket[bank][set][127:64];
            fresh       = {1'b1, 1'b1, tag, descriptor[71:32]};
            // evicted is set ahead of the branches and cleared on a hit. Set
            // inside the last branch, Verilator 5.046 optimised it away.
            found       = 0;
            evicted     = way[0][63] && way[1][63];
            predecessor = '0;

            if (way[0][63] && way[0][61:40] == tag) begin
                found       = 1;
                evicted     = 0;
                predecessor = way[0][39:0];
                way[0]      = fresh;
                way[1][62]  = 1'b0;
            end else if (way[1][63] && way[1][61:40] == tag) begin
                found       = 1;
                evicted     = 0;
                predecessor = way[1][39:0];
                way[1]      = fresh;
                way[0][62]  = 1'b0;
            end else if (!way[0][63]) begin
                way[0]     = fresh;
                way[1][62] = 1'b0;
            end else if (!way[1][63]) begin
                way[1]     = fresh;
                way[0][62] = 1'b0;
            end else begin
                victim              = (way[0][62] == 1'b0) ? 0 : ((way[1][62] == 1'b0) ? 1 : 0);
                record              = eviction_record(0, bank, set, way[victim]);
                way[victim]         = fresh;
                way[1 - victim][62] = 1'b0;
            end
            bucket[bank][set] = {way[1], way[0]};

            if (evicted)
                issue_record(record);

            count_descriptors++;
            if (found)
                count_hits++;
            sequence_field = sequence_count[5:0];
            if (respond)
                sequence_count++;

            // leaf entry, page seal and segment end by page count
            leaf_entries.push_back(descriptor);
            if (leaf_entries.size() == 512) begin
                seal_leaf();
                if (leaf_page_number >= segment_pages_core + 1)
                    segment_end();
            end

            return {sequence_field, evicted, found, predecessor};
        endfunction

        // ---------------------------------------------------------------------
        // Comparison
        // ---------------------------------------------------------------------

        function string response_text(input logic [47:0] response);
            return $sformatf("seq %0d evicted %b found %b pred %h", response[47:42], response[41], response[40],
                             response[39:0]);
        endfunction

        function string beat_text(input beat_t beat);
            return $sformatf("keep %h last %b data %h", beat.keep, beat.last, beat.data);
        endfunction

        function void compare_responses();
            logic [127:0] descriptor;
            logic [47:0]  expected;
            logic [47:0]  seen;

            while (!commit_hold && !seed_undecided && observed_responses.size() > 0) begin
                seen = observed_responses.pop_front();
                if (pending_descriptors.size() == 0) begin
                    fail($sformatf("response %h with no descriptor outstanding", seen));
                    continue;
                end
                descriptor = pending_descriptors.pop_front();
                expected   = commit_insert(descriptor, 1);
                check_vector(descriptor, expected);
                responses_checked++;
                if (seen !== expected)
                    fail($sformatf("response %0d to descriptor %h: expected %s, seen %s", responses_checked,
                                   descriptor, response_text(expected), response_text(seen)));
                if (count_descriptors == segment_end_insert) begin
                    segment_end_insert = -1;
                    segment_end();
                end
            end
        endfunction

        function void segment_end_after(input longint inserts);
            if (inserts < count_descriptors)
                fail($sformatf("segment end after insert %0d, model already at %0d", inserts, count_descriptors));
            if (inserts <= count_descriptors)
                segment_end();
            else
                segment_end_insert = inserts;
        endfunction

        // applied: the seed took effect at the segment end that it met, whose
        // flush the model has already done
        function void resolve_seed(input logic [31:0] value, input bit applied);
            if (applied) begin
                seed_current = value;
            end else begin
                seed_next    = value;
                seed_pending = 1;
            end
            seed_undecided = 0;
            compare_responses();
        endfunction

        function void compare_beats(input int tdest);
            beat_t expected;
            beat_t seen;

            while (expected_beats[tdest].size() > 0 && observed_beats[tdest].size() > 0) begin
                expected = expected_beats[tdest].pop_front();
                seen     = observed_beats[tdest].pop_front();
                beats_checked++;
                if (seen.keep !== expected.keep || seen.last !== expected.last || seen.data !== expected.data)
                    fail($sformatf("tdest %0d beat %0d: expected %s, seen %s", tdest, seen.index,
                                   beat_text(expected), beat_text(seen)));

                if (!epoch_first.exists(expected.epoch) || epoch_first[expected.epoch] > seen.index)
                    epoch_first[expected.epoch] = seen.index;
                if (!epoch_last.exists(expected.epoch) || epoch_last[expected.epoch] < seen.index)
                    epoch_last[expected.epoch] = seen.index;
                if (expected.segment_final)
                    epoch_final[expected.epoch] = seen.index;
            end
        endfunction

        // Every beat of a segment before any beat of the next, and the
        // segment's closing beat last
        function void check_segment_order();
            int unsigned current;
            int unsigned previous;
            bit          have_previous;

            have_previous = 0;
            if (epoch_first.first(current) != 0) begin
                do begin
                    if (have_previous && epoch_last[previous] > epoch_first[current])
                        fail($sformatf("beat %0d of a segment left after beat %0d of the next segment",
                                       epoch_last[previous], epoch_first[current]));
                    if (epoch_final.exists(current) && epoch_final[current] != epoch_last[current])
                        fail($sformatf("closing beat %0d of a segment is not its last beat %0d",
                                       epoch_final[current], epoch_last[current]));
                    previous      = current;
                    have_previous = 1;
                end while (epoch_next(current));
            end
        endfunction

        function bit epoch_next(inout int unsigned current);
            return epoch_first.next(current) != 0;
        endfunction

        // Reference model vectors confirm the bench model as it commits.
        function void check_vector(input logic [127:0] descriptor, input logic [47:0] expected);
            logic [351:0] vector;

            if (vector_queue.size() == 0 || vector_queue[0][303:176] !== descriptor)
                return;
            vector = vector_queue.pop_front();
            if (vector[351:336] !== 16'(segment_number) || vector[335:304] !== seed_current)
                fail($sformatf("vector %h: segment %0d seed %h in the bench model, %0d %h in the vector",
                               descriptor, segment_number, seed_current, vector[351:336], vector[335:304]));
            if (vector[175:128] !== expected)
                fail($sformatf("vector %h: bench model response %h, reference model %h", descriptor,
                               expected, vector[175:128]));
            if (expected[41] && vector[127:0] !== last_record)
                fail($sformatf("vector %h: bench model record %h, reference model %h", descriptor,
                               last_record, vector[127:0]));
        endfunction

        // ---------------------------------------------------------------------
        // Traffic seen at the ports
        // ---------------------------------------------------------------------

        function void descriptor_accepted(input logic [127:0] descriptor);
            pending_descriptors.push_back(descriptor);
        endfunction

        function void response_taken(input logic [47:0] response);
            observed_responses.push_back(response);
            compare_responses();
        endfunction

        function void beat_taken(input int tdest, input logic [255:0] data, input logic [31:0] keep,
                                 input logic last);
            beat_t beat;

            beat.data          = data;
            beat.keep          = keep;
            beat.last          = last;
            beat.segment_final = 0;
            beat.epoch         = 0;
            beat.index         = beat_index;
            beat_index++;
            observed_beats[tdest].push_back(beat);
            compare_beats(tdest);
        endfunction

        function int unanswered();
            if (commit_hold)
                return pending_descriptors.size() - doubtful_count - observed_responses.size();
            return pending_descriptors.size();
        endfunction

        function int beats_due();
            return expected_beats[0].size() + expected_beats[1].size() + expected_beats[2].size()
                   + expected_beats[3].size();
        endfunction

        // ---------------------------------------------------------------------
        // Resets
        // ---------------------------------------------------------------------

        // Commits without responses whatever is still outstanding, so that
        // beats seen before a core reset match as a prefix of the stream.
        function void core_reset();
            logic [47:0] ignored;

            observed_responses.delete();
            vector_queue.delete();
            commit_hold = 0;
            while (pending_descriptors.size() > 0)
                ignored = commit_insert(pending_descriptors.pop_front(), 0);
            for (int tdest = 0; tdest < 4; tdest++) begin
                compare_beats(tdest);
                if (observed_beats[tdest].size() > 0)
                    fail($sformatf("%0d beats on tdest %0d before the core reset match no entry, first %0d: %s",
                                   observed_beats[tdest].size(), tdest, observed_beats[tdest][0].index,
                                   beat_text(observed_beats[tdest][0])));
                observed_beats[tdest].delete();
                expected_beats[tdest].delete();
            end
            power_up();
        endfunction

        function void line_reset(input int discarded_at_edge);
            if (commit_hold)
                fail("a second line reset came before the first was resolved");
            doubtful_count = pending_descriptors.size();
            doubtful_limit = doubtful_count - discarded_at_edge;
            commit_hold    = doubtful_count > 0;
            sequence_count = 0;
        endfunction

        // inserted_total: DESCRIPTORS read at a quiet point after the reset
        function void resolve_line_reset(input longint inserted_total);
            longint      inserted;
            logic [47:0] ignored;

            inserted = inserted_total - count_descriptors - longint'(observed_responses.size());
            if (inserted < 0 || inserted > longint'(doubtful_limit)) begin
                fail($sformatf("line reset: DESCRIPTORS %0d means %0d of %0d unanswered inserts, above %0d",
                               inserted_total, inserted, doubtful_count, doubtful_limit));
                inserted = inserted < 0 ? 0 : longint'(doubtful_limit);
            end
            note($sformatf("line reset: %0d of %0d unanswered descriptors were inserted", inserted,
                           doubtful_count));
            for (int k = 0; k < doubtful_count; k++) begin
                if (longint'(k) < inserted)
                    ignored = commit_insert(pending_descriptors.pop_front(), 0);
                else
                    void'(pending_descriptors.pop_front());
            end
            commit_hold = 0;
            compare_responses();
        endfunction

        function longint counter(input logic [11:0] address);
            case (address)
                12'h020: return count_descriptors;
                12'h024: return count_hits;
                12'h028: return count_evictions;
                12'h030: return count_leaf_pages;
                12'h034: return count_segments;
                default: return 0;
            endcase
        endfunction

    endclass

endpackage

module joliet_cix_tb;

    import cix_bench_pkg::*;

    // =========================================================================
    // Run options and clocks
    // =========================================================================

    localparam real LINE_PERIOD = 1.28;
    localparam real HCLK_PERIOD = 4.0;
    localparam real TCLK_PERIOD = 10.0;

    // Inputs change this long after the edge that launches them, so that a
    // clock derived inside the design never races the testbench.
    localparam real HOLD = 0.05;

    // Minimum reset lengths of the specification
    localparam int CORE_RESET_CORE_CYCLES = 16;
    localparam int CORE_RESET_LINE_CYCLES = 8;
    localparam int CORE_RESET_HCLK_CYCLES = 4;
    localparam int LINE_RESET_LINE_CYCLES = 16;
    localparam int LINE_RESET_CORE_CYCLES = 16;
    localparam int AHB_RESET_HCLK_CYCLES  = 4;
    localparam int AHB_RESET_CORE_CYCLES  = 8;

    // Flow table
    localparam int TABLE_BANKS = 4;
    localparam int TABLE_SETS  = 256;

    // Register map
    localparam logic [11:0] REG_ID            = 12'h000;
    localparam logic [11:0] REG_CONTROL       = 12'h004;
    localparam logic [11:0] REG_SEGMENT_PAGES = 12'h008;
    localparam logic [11:0] REG_SEED          = 12'h00C;
    localparam logic [11:0] REG_STATUS        = 12'h010;
    localparam logic [11:0] REG_DESCRIPTORS   = 12'h020;
    localparam logic [11:0] REG_HITS          = 12'h024;
    localparam logic [11:0] REG_EVICTIONS     = 12'h028;
    localparam logic [11:0] REG_BANK_STALLS   = 12'h02C;
    localparam logic [11:0] REG_LEAF_PAGES    = 12'h030;
    localparam logic [11:0] REG_SEGMENTS      = 12'h034;

    localparam logic [31:0] ID_VALUE = 32'h4349_5801;

    // Insert window of the default build
    localparam int INSERT_WINDOW = 12;

    // Parts of the FIFO read stop at a segment end, in clk_core cycles. The
    // flush of a seed change is given 256 set reads and clears, and half a
    // cycle more for each set that holds an odd number of heads.
    localparam int  STOP_LANDING = INSERT_WINDOW + 8;
    localparam int  STOP_FLUSH   = 256;
    localparam real STOP_ODD_SET = 0.5;
    localparam int  STOP_CONTROL = 64;

    // The ports do not show when a segment end starts or when a read
    // resumes. A configuration write is taken as reaching the core at most 5
    // clk_core cycles after its data phase, and a lone descriptor as answered
    // at most 6 clk_line and 10 clk_core cycles after its FIFO read.
    localparam int CONFIG_CORE_CYCLES = 5;
    localparam int ANSWER_LINE_CYCLES = 6;
    localparam int ANSWER_CORE_CYCLES = 10;

    real   core_period   = 1.12;

    // clk_core runs at its rated frequency divided by core_slowdown
    int    core_slowdown = 1;

    string test_name     = "workload";
    int    seed          = 1;
    bit    options_ready = 0;

    logic clk_core = 1'b0;
    logic clk_line = 1'b0;
    logic hclk     = 1'b0;
    logic tclk     = 1'b0;

    random_source random = new(64'd1);
    index_model   model  = new();

    real core_phase = 0.0;
    real line_phase = 0.0;
    real hclk_phase = 0.0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        random.reseed(64'(seed));
        core_phase = real'(random.range(0, 999)) / 1000.0 * core_period;
        line_phase = real'(random.range(0, 999)) / 1000.0 * LINE_PERIOD;
        hclk_phase = real'(random.range(0, 999)) / 1000.0 * HCLK_PERIOD;
        options_ready = 1'b1;
    end

    initial begin
        wait (options_ready);
        #(core_phase);
        forever #(core_period * real'(core_slowdown) / 2.0) clk_core = ~clk_core;
    end

    initial begin
        wait (options_ready);
        #(line_phase);
        forever #(LINE_PERIOD / 2.0) clk_line = ~clk_line;
    end

    initial begin
        wait (options_ready);
        #(hclk_phase);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    initial begin
        forever #(TCLK_PERIOD / 2.0) tclk = ~tclk;
    end

    // =========================================================================
    // Design under test
    // =========================================================================

    logic         rst_core_n = 1'b1;
    logic         rst_line_n = 1'b1;
    logic         hresetn    = 1'b1;

    // The test steps run in a class. Verilator 5.046 does not wake an event
    // control or re-evaluate logic after a class writes a module variable,
    // although it does re-test a wait, so the resets reach the pins here.
    logic         drive_rst_core_n = 1'b1;
    logic         drive_rst_line_n = 1'b1;
    logic         drive_hresetn    = 1'b1;

    initial forever begin
        wait (drive_rst_core_n !== rst_core_n);
        rst_core_n = drive_rst_core_n;
    end

    initial forever begin
        wait (drive_rst_line_n !== rst_line_n);
        rst_line_n = drive_rst_line_n;
    end

    initial forever begin
        wait (drive_hresetn !== hresetn);
        hresetn = drive_hresetn;
    end

    logic         desc_valid = 1'b0;
    logic [127:0] desc_data  = '0;
    wire          desc_ready;

    wire          resp_valid;
    wire  [47:0]  resp_data;
    logic         resp_ready = 1'b0;

    wire          m_axis_tvalid;
    wire          m_axis_tready;
    wire  [255:0] m_axis_tdata;
    wire  [31:0]  m_axis_tkeep;
    wire          m_axis_tlast;
    wire  [1:0]   m_axis_tdest;

    logic         hsel   = 1'b0;
    logic [11:0]  haddr  = '0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize  = 3'b010;
    logic [31:0]  hwdata = '0;
    wire          hready;
    wire          hreadyout;
    wire          hresp;
    wire  [31:0]  hrdata;

    logic         test_mode = 1'b0;
    logic         scan_en   = 1'b0;
    logic [15:0]  scan_in   = '0;
    wire  [15:0]  scan_out;
    logic         test_occ_core   = 1'b0;
    logic         test_occ_line   = 1'b0;
    logic         test_occ_double = 1'b0;

    // A second slave on the bus is stood in for by holding hready low.
    logic other_slave_wait = 1'b0;
    assign hready = hreadyout && !other_slave_wait;

    joliet_cix dut (
        .clk_core        (clk_core),
        .clk_line        (clk_line),
        .hclk            (hclk),
        .tclk            (tclk),
        .rst_core_n      (rst_core_n),
        .rst_line_n      (rst_line_n),
        .hresetn         (hresetn),
        .desc_valid      (desc_valid),
        .desc_data       (desc_data),
        .desc_ready      (desc_ready),
        .resp_valid      (resp_valid),
        .resp_data       (resp_data),
        .resp_ready      (resp_ready),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tdest    (m_axis_tdest),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .test_occ_core   (test_occ_core),
        .test_occ_line   (test_occ_line),
        .test_occ_double (test_occ_double)
    );

    // =========================================================================
    // Descriptor source
    // =========================================================================

    logic [127:0] send_queue [$];
    int           source_percent = 100;
    logic [55:0]  next_timestamp = '0;
    logic [39:0]  next_offset    = '0;
    bit           random_offsets = 0;
    longint       accepted_total = 0;
    longint       core_cycle     = 0;

    // Longest wait of an offered descriptor for desc_ready
    real          ready_gap_start   = -1.0;
    real          longest_ready_gap = 0.0;

    // Throughput window, in accepted descriptors
    longint       window_first       = -1;
    longint       window_last        = -1;
    longint       window_first_cycle = 0;
    longint       window_last_cycle  = 0;
    real          window_first_time  = 0.0;
    real          window_last_time   = 0.0;

    // Outputs are judged once the power-up reset has acted, because before
    // that the OCCs may not pass a clock and every flop holds its start value.
    bit           ports_judged = 0;

    // Edges since each reset fell
    int           line_edges_after_line_reset = 0;
    int           line_edges_after_core_reset = 0;
    int           core_edges_after_core_reset = 0;
    int           hclk_edges_after_ahb_reset  = 0;
    real          core_release_time           = -1.0e9;
    int           accepted_at_line_reset_edge = 0;

    // Reset levels at the previous edge. A reset that falls at the very time
    // of an edge is counted from that edge, whichever process runs first.
    bit           line_previous_rst_line_n = 1'b1;
    bit           line_previous_rst_core_n = 1'b1;
    bit           core_previous_rst_core_n = 1'b1;

    function automatic logic [127:0] new_descriptor(input logic [31:0] digest);
        logic [39:0] offset;

        next_timestamp = next_timestamp + 56'(random.range(1, 40));
        if (random_offsets) begin
            offset = 40'(random.next64());
        end else begin
            next_offset = next_offset + 40'(random.range(64, 1518));
            offset      = next_offset;
        end
        return {next_timestamp, offset, digest};
    endfunction

    function automatic void send(input logic [31:0] digest);
        send_queue.push_back(new_descriptor(digest));
    endfunction

    always @(posedge clk_line) begin
        if (desc_valid && desc_ready) begin
            if (accepted_total == window_first) begin
                window_first_cycle = core_cycle;
                window_first_time  = $realtime;
            end
            if (accepted_total == window_last) begin
                window_last_cycle = core_cycle;
                window_last_time  = $realtime;
            end
            accepted_total++;
            if (!rst_line_n && line_edges_after_line_reset == 0)
                accepted_at_line_reset_edge++;
            model.descriptor_accepted(desc_data);
        end

        if (ports_judged && desc_valid && !desc_ready && rst_line_n && rst_core_n) begin
            if (ready_gap_start < 0.0)
                ready_gap_start = $realtime;
            else if ($realtime - ready_gap_start > longest_ready_gap)
                longest_ready_gap = $realtime - ready_gap_start;
        end else begin
            ready_gap_start = -1.0;
        end

        if (!rst_line_n) begin
            if (desc_valid && !desc_ready)
                send_queue.push_front(desc_data);
            desc_valid <= #HOLD 1'b0;
        end else if (!desc_valid || desc_ready) begin
            if (send_queue.size() > 0 && random.chance(source_percent)) begin
                desc_data  <= #HOLD send_queue.pop_front();
                desc_valid <= #HOLD 1'b1;
            end else begin
                desc_valid <= #HOLD 1'b0;
            end
        end
    end

    // =========================================================================
    // Segment-end timing record
    // =========================================================================

    bit           gap_recording   = 0;
    real          response_times [$];
    real          beat_times [$];
    real          ready_low_times [$];

    bit           flush_recording = 0;
    logic [127:0] flush_records [$];

    // =========================================================================
    // Response sink
    // =========================================================================

    int          resp_ready_percent = 100;
    bit          resp_ready_stall   = 0;
    bit          response_waiting   = 0;
    logic [47:0] response_held      = '0;
    bit          line_reset_mark    = 1;

    always @(negedge rst_line_n or negedge rst_core_n)
        line_reset_mark = 1;

    always @(posedge clk_line) begin
        if (ports_judged && response_waiting && !line_reset_mark && rst_line_n && rst_core_n) begin
            if (!resp_valid)
                fail("resp_valid fell before the response was taken");
            else if (resp_data !== response_held)
                fail($sformatf("resp_data changed from %h to %h while resp_ready was low", response_held, resp_data));
        end
        line_reset_mark   = 0;
        response_waiting  = resp_valid && !resp_ready;
        response_held     = resp_data;

        if (ports_judged && resp_valid && resp_ready) begin
            model.response_taken(resp_data);
            if (gap_recording)
                response_times.push_back($realtime);
        end

        resp_ready <= #HOLD !resp_ready_stall && random.chance(resp_ready_percent);
    end

    // =========================================================================
    // Held eviction TLAST
    // =========================================================================

    // The last eviction beat of a segment can be held at the port, so that a
    // register write can be placed against the end of the segment. The ready
    // follows the presented beat in the same cycle, as AXI4-Stream allows.
    logic         egress_ready       = 1'b0;
    logic         drive_last_hold    = 1'b0;
    logic         last_hold          = 1'b0;
    bit           last_held          = 0;
    logic [127:0] last_held_data     = '0;
    real          eviction_last_time = 0.0;

    initial forever begin
        wait (drive_last_hold !== last_hold);
        last_hold = drive_last_hold;
    end

    real          core_edge_time     = 0.0;
    real          hclk_edge_time     = 0.0;

    always @(posedge clk_core)
        core_edge_time = $realtime;

    always @(posedge hclk)
        hclk_edge_time = $realtime;

    assign m_axis_tready = egress_ready && !(last_hold && m_axis_tvalid && m_axis_tdest == 2'd3 && m_axis_tlast);

    // =========================================================================
    // Egress sink
    // =========================================================================

    int           egress_ready_percent = 100;
    bit           egress_ready_stall   = 0;
    bit           egress_waiting       = 0;
    logic [290:0] egress_held          = '0;
    bit           core_reset_mark      = 1;
    longint       beats_taken [4]      = '{default: 0};

    always @(negedge rst_core_n)
        core_reset_mark = 1;

    // While m_axis_tvalid is low, m_axis_tdest and m_axis_tlast keep the
    // values of the last beat taken, and are 0 from a core reset until the
    // first beat (interface section 4.1)
    logic [2:0]   egress_idle_control  = '0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;

        if (ports_judged && !m_axis_tvalid && !core_reset_mark && rst_core_n
            && {m_axis_tdest, m_axis_tlast} !== egress_idle_control)
            fail($sformatf("idle m_axis_tdest %0d, m_axis_tlast %b, after a beat with tdest %0d, tlast %b",
                           m_axis_tdest, m_axis_tlast, egress_idle_control[2:1], egress_idle_control[0]));
        if (!rst_core_n)
            egress_idle_control = '0;
        else if (m_axis_tvalid && m_axis_tready)
            egress_idle_control = {m_axis_tdest, m_axis_tlast};

        if (ports_judged && egress_waiting && !core_reset_mark && rst_core_n) begin
            if (!m_axis_tvalid)
                fail("m_axis_tvalid fell before the beat was taken");
            else if ({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest} !== egress_held)
                fail("egress beat changed while m_axis_tready was low");
        end
        core_reset_mark = 0;
        egress_waiting  = m_axis_tvalid && !m_axis_tready;
        egress_held     = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest};

        if (ports_judged && m_axis_tvalid) begin
            if (m_axis_tkeep !== 32'hFFFF_FFFF && m_axis_tkeep !== 32'h0000_FFFF)
                fail($sformatf("tkeep %h on tdest %0d", m_axis_tkeep, m_axis_tdest));
            if (m_axis_tkeep === 32'h0000_FFFF && m_axis_tlast !== 1'b1)
                fail($sformatf("half beat without TLAST on tdest %0d", m_axis_tdest));
            if (m_axis_tkeep === 32'h0000_FFFF && m_axis_tdata[255:128] !== '0)
                fail($sformatf("half beat on tdest %0d carries data in its empty half", m_axis_tdest));
        end

        if (ports_judged && m_axis_tvalid && m_axis_tready) begin
            beats_taken[m_axis_tdest]++;
            model.beat_taken(int'(m_axis_tdest), m_axis_tdata, m_axis_tkeep, m_axis_tlast);
        end

        if (gap_recording) begin
            if (m_axis_tvalid && m_axis_tready)
                beat_times.push_back($realtime);
            if (!m_axis_tready)
                ready_low_times.push_back($realtime);
        end

        if (ports_judged && m_axis_tvalid && m_axis_tready && m_axis_tdest == 2'd3) begin
            if (m_axis_tlast)
                eviction_last_time = $realtime;
            if (flush_recording && m_axis_tdata[120])
                flush_records.push_back(m_axis_tdata[127:0]);
            if (flush_recording && m_axis_tkeep[16] && m_axis_tdata[248])
                flush_records.push_back(m_axis_tdata[255:128]);
        end

        if (last_hold && m_axis_tvalid && m_axis_tdest == 2'd3 && m_axis_tlast) begin
            last_held      = 1;
            last_held_data = m_axis_tkeep[16] ? m_axis_tdata[255:128] : m_axis_tdata[127:0];
        end

        egress_ready <= #HOLD !egress_ready_stall && random.chance(egress_ready_percent);
    end

    // =========================================================================
    // Reset rules at the ports
    // =========================================================================

    always @(negedge rst_line_n) begin
        line_edges_after_line_reset = 0;
        accepted_at_line_reset_edge = 0;
    end

    always @(negedge rst_core_n) begin
        line_edges_after_core_reset = 0;
        core_edges_after_core_reset = 0;
    end

    always @(posedge rst_core_n)
        core_release_time = $realtime;

    // The front end offers a descriptor in the first cycle after its reset.
    always @(posedge rst_line_n) begin
        if (!desc_valid && send_queue.size() > 0) begin
            desc_data  = send_queue.pop_front();
            desc_valid = 1'b1;
        end
    end

    // A handshake output is low from the second edge of its own clock after
    // its reset falls, and desc_ready stays low through the table clear.
    always @(posedge clk_line) begin
        if (line_edges_after_line_reset < 99)
            line_edges_after_line_reset <= line_edges_after_line_reset + 1;
        if (line_edges_after_core_reset < 99)
            line_edges_after_core_reset <= line_edges_after_core_reset + 1;

        line_previous_rst_line_n <= rst_line_n;
        line_previous_rst_core_n <= rst_core_n;

        if (ports_judged && !rst_line_n && !line_previous_rst_line_n && line_edges_after_line_reset >= 1) begin
            if (desc_ready)
                fail("desc_ready high in line reset");
            if (resp_valid)
                fail("resp_valid high in line reset");
        end
        if (ports_judged && line_edges_after_core_reset >= 1 && !(line_previous_rst_core_n && !rst_core_n)
            && (!rst_core_n || $realtime < core_release_time + 256.0 * core_period)) begin
            if (desc_ready)
                fail("desc_ready high during core reset or table clear");
            if (resp_valid)
                fail("resp_valid high during core reset or table clear");
        end
    end

    always @(posedge clk_core) begin
        if (core_edges_after_core_reset < 99)
            core_edges_after_core_reset <= core_edges_after_core_reset + 1;
        core_previous_rst_core_n <= rst_core_n;
        if (ports_judged && !rst_core_n && !core_previous_rst_core_n && core_edges_after_core_reset >= 1 && m_axis_tvalid)
            fail("m_axis_tvalid high in core reset");
    end

    // Model side of each reset, once the ports have gone quiet
    initial begin
        forever begin
            @(negedge rst_core_n);
            repeat (2) @(posedge clk_line);
            repeat (2) @(posedge clk_core);
            model.core_reset();
            last_counter_value.delete();
        end
    end

    initial begin
        forever begin
            @(negedge rst_line_n);
            repeat (2) @(posedge clk_line);
            if (rst_core_n)
                model.line_reset(accepted_at_line_reset_edge);
        end
    end

    // =========================================================================
    // AHB-Lite master
    // =========================================================================

    typedef struct packed {
        logic        write;
        logic [11:0] address;
        logic [2:0]  size;
        logic [1:0]  kind;
        logic [31:0] write_data;
        logic        select;
        logic [3:0]  stall;
    } ahb_request_t;

    typedef struct packed {
        logic [31:0] data;
        logic        error;
        logic        aborted;
        int          waits;
    } ahb_result_t;

    ahb_request_t ahb_requests [$];
    ahb_result_t  ahb_results [$];
    bit           ahb_busy = 0;

    function automatic ahb_request_t ahb_request(input bit write, input logic [11:0] address,
                                                 input logic [31:0] write_data, input logic [2:0] size);
        ahb_request_t request;

        request.write      = write;
        request.address    = address;
        request.size       = size;
        request.kind       = 2'b10;
        request.write_data = write_data;
        request.select     = 1;
        request.stall      = 0;
        return request;
    endfunction

    // select clear stands for another slave's transfer on the bus, stall
    // for that slave's wait states ahead of the first request.
    function automatic void ahb_drive(input bit present, input ahb_request_t request);
        hsel   = present && request.select;
        haddr  = present ? request.address : 12'(random.next32());
        htrans = present ? request.kind : 2'b00;
        hwrite = present ? request.write : random.next32() % 2 == 0;
        hsize  = present ? request.size : 3'b010;
    endfunction

    // One process drives the bus, so that each access inlines only a
    // request and a wait. Requests in ahb_requests run back to back, and
    // with ahb_aligned set the first starts at once, which is just after a
    // rising edge of hclk.
    bit ahb_start    = 0;
    bit ahb_finished = 0;
    bit ahb_aligned  = 0;

    initial begin
        int          issued;
        int          in_data;
        bit          presented;
        bit          ready;
        bit          response;
        bit          in_reset;
        logic [31:0] read_data;
        ahb_result_t current;

        forever begin
            wait (ahb_start);
            ahb_start = 0;
            ahb_results.delete();
            if (!ahb_aligned) begin
                @(posedge hclk);
                #(HOLD);
            end
            issued    = 0;
            in_data   = -1;
            presented = 0;
            current   = '0;
            if (ahb_requests.size() > 0) begin
                ahb_drive(1, ahb_requests[0]);
                issued    = 1;
                presented = 1;
            end

            // The held address phase must draw no response while hready is low.
            if (ahb_requests.size() > 0 && ahb_requests[0].stall > 0) begin
                other_slave_wait = 1'b1;
                hwdata           = 32'h0BAD_0BAD;
                repeat (int'(ahb_requests[0].stall)) begin
                    @(posedge hclk);
                    if (!hreadyout || hresp)
                        fail("slave responded to a transfer held while hready was low");
                end
                #(HOLD);
                other_slave_wait = 1'b0;
            end

            while (presented || in_data >= 0) begin
                @(posedge hclk);
                ready     = hready;
                response  = hresp;
                read_data = hrdata;
                in_reset  = !hresetn;
                #(HOLD);

                if (in_reset) begin
                    current.aborted = 1;
                    if (in_data >= 0)
                        ahb_results.push_back(current);
                    while (ahb_results.size() < ahb_requests.size())
                        ahb_results.push_back(current);
                    ahb_drive(0, '0);
                    break;
                end

                if (!ready) begin
                    if (in_data >= 0 && !response)
                        current.waits++;
                    continue;
                end

                if (in_data >= 0) begin
                    current.error = response;
                    current.data  = read_data;
                    ahb_results.push_back(current);
                end
                in_data = -1;
                if (presented && ahb_requests[issued - 1].kind[1]) begin
                    in_data = issued - 1;
                    current = '0;
                    hwdata  = ahb_requests[in_data].write ? ahb_requests[in_data].write_data : random.next32();
                end else if (presented) begin
                    ahb_results.push_back('0);
                end
                if (issued < ahb_requests.size()) begin
                    ahb_drive(1, ahb_requests[issued]);
                    issued++;
                    presented = 1;
                end else begin
                    ahb_drive(0, '0);
                    presented = 0;
                end
            end
            ahb_requests.delete();
            ahb_finished = 1;
        end
    end

    // -------------------------------------------------------------------------
    // AHB protocol rules
    // -------------------------------------------------------------------------

    bit ahb_error_first = 0;
    int ahb_wait_run    = 0;

    always @(negedge hresetn)
        hclk_edges_after_ahb_reset = 0;

    always @(posedge hclk) begin
        if (hclk_edges_after_ahb_reset < 99)
            hclk_edges_after_ahb_reset <= hclk_edges_after_ahb_reset + 1;

        if (!hresetn) begin
            if (ports_judged && hclk_edges_after_ahb_reset >= 1 && hreadyout !== 1'b1)
                fail("hreadyout low in AHB reset");
            ahb_error_first <= 0;
            ahb_wait_run    <= 0;
        end else begin
            if (ahb_error_first && !(hresp && hreadyout))
                fail("ERROR response without its second cycle");
            if (hresp && hreadyout && !ahb_error_first)
                fail("ERROR response without its first cycle");
            ahb_error_first <= hresp && !hreadyout;
            ahb_wait_run    <= hreadyout ? 0 : ahb_wait_run + 1;
            if (ahb_wait_run > 16)
                fail("hreadyout low for more than 16 cycles");
        end
    end

    // Last value read of each counter since the last core reset
    longint last_counter_value [logic [11:0]];

    // =========================================================================
    // Test steps and runs
    // =========================================================================

    // Held in a class so that Verilator compiles each step once instead of
    // inlining it at every call.
    class test_steps;

        // Background counter reads share the bus with the run.
        task ahb_lock();
            while (ahb_busy)
                @(posedge hclk);
            ahb_busy = 1;
        endtask

        // Runs the queued requests, with the lock held by the caller.
        task ahb_run(input bit aligned);
            ahb_aligned  = aligned;
            ahb_finished = 0;
            ahb_start    = 1;
            wait (ahb_finished);
        endtask

        task ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        input logic [2:0] size, output ahb_result_t result);
            ahb_lock();
            ahb_requests.push_back(ahb_request(write, address, write_data, size));
            ahb_run(0);
            result   = ahb_results[0];
            ahb_busy = 0;
        endtask

        function bit counter_address(input logic [11:0] address);
            return address >= REG_DESCRIPTORS && address <= REG_SEGMENTS && address[1:0] == 2'b00;
        endfunction

        function bit config_address(input logic [11:0] address);
            return address == REG_CONTROL || address == REG_SEGMENT_PAGES || address == REG_SEED;
        endfunction

        function string register_name(input logic [11:0] address);
            case (address)
                REG_ID:            return "ID";
                REG_CONTROL:       return "CONTROL";
                REG_SEGMENT_PAGES: return "SEGMENT_PAGES";
                REG_SEED:          return "SEED";
                REG_STATUS:        return "STATUS";
                REG_DESCRIPTORS:   return "DESCRIPTORS";
                REG_HITS:          return "HITS";
                REG_EVICTIONS:     return "EVICTIONS";
                REG_BANK_STALLS:   return "BANK_STALLS";
                REG_LEAF_PAGES:    return "LEAF_PAGES";
                REG_SEGMENTS:      return "SEGMENTS";
                default:           return $sformatf("address %h", address);
            endcase
        endfunction

        // ---------------------------------------------------------------------
        // Register accesses with their response rules
        // ---------------------------------------------------------------------

        task read_register(input logic [11:0] address, output logic [31:0] value);
            ahb_result_t result;

            ahb_access(0, address, '0, 3'b010, result);
            value = result.data;
            if (result.aborted)
                return;
            if (result.error)
                fail($sformatf("read of %s got ERROR", register_name(address)));
            else if (counter_address(address) && (result.waits < 1 || result.waits > 8))
                fail($sformatf("read of %s took %0d wait states", register_name(address), result.waits));
            else if (!counter_address(address) && result.waits != 0)
                fail($sformatf("read of %s took %0d wait states", register_name(address), result.waits));
        endtask

        bit last_write_okay;

        task write_register(input logic [11:0] address, input logic [31:0] value);
            ahb_result_t result;

            ahb_access(1, address, value, 3'b010, result);
            last_write_okay = !result.aborted && !result.error;
            if (result.aborted)
                return;
            if (result.error)
                fail($sformatf("write of %s got ERROR", register_name(address)));
            else if (config_address(address) && result.waits > 8)
                fail($sformatf("write of %s took %0d wait states", register_name(address), result.waits));
            else if (!config_address(address) && result.waits != 0)
                fail($sformatf("write of %s took %0d wait states", register_name(address), result.waits));
            if (last_write_okay && address == REG_SEGMENT_PAGES)
                model.register_segment_pages = int'(value[15:0]);
            if (last_write_okay && address == REG_SEED)
                model.register_seed = value;
        endtask

        task expect_register(input logic [11:0] address, input logic [31:0] expected);
            logic [31:0] value;

            read_register(address, value);
            if (value !== expected)
                fail($sformatf("%s reads %h, expected %h", register_name(address), value, expected));
        endtask

        task expect_error(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          input logic [2:0] size, input string why);
            ahb_result_t result;

            ahb_access(write, address, write_data, size, result);
            if (result.aborted)
                return;
            if (!result.error)
                fail($sformatf("%s of %s (size %0d): OKAY where ERROR is due (%s)", write ? "write" : "read",
                               register_name(address), size, why));
            else if (result.waits != 0)
                fail($sformatf("ERROR for %s came after %0d wait states", why, result.waits));
        endtask

        // A counter read near a core reset may end either way (ERROR, or OKAY
        // with a value); the caller gives the values that OKAY may return.
        task read_counter_near_reset(input logic [11:0] address, input longint low, input longint high,
                                     input string when);
            ahb_result_t result;

            ahb_access(0, address, '0, 3'b010, result);
            if (result.aborted || result.error)
                return;
            if (longint'(result.data) < low || longint'(result.data) > high)
                fail($sformatf("%s %s reads %0d, outside %0d to %0d", register_name(address), when,
                               result.data, low, high));
        endtask

        task read_status(output logic [31:0] status);
            read_register(REG_STATUS, status);
        endtask

        // Waits until the core has taken every configuration write.
        task wait_config_taken();
            logic [31:0] status;
            real         start;

            start = $realtime;
            do begin
                read_status(status);
                if ($realtime - start > 2000.0) begin
                    fail("CONFIG_BUSY stays set");
                    return;
                end
            end while (status[2]);
        endtask

        // Configuration writes get ERROR until the hclk copy of the core
        // reset has cleared.
        task wait_core_out_of_reset();
            logic [31:0] status;
            real         start;

            wait (rst_core_n);
            start = $realtime;
            do begin
                read_status(status);
                if ($realtime - start > 2000.0) begin
                    fail("STATUS CORE_RESET stays set after the core reset");
                    return;
                end
            end while (status[0]);
        endtask

        task set_segment_pages(input int pages_minus_one);
            write_register(REG_SEGMENT_PAGES, 32'(pages_minus_one));
            if (!last_write_okay)
                return;
            wait_config_taken();
            model.segment_pages_core = pages_minus_one;
        endtask

        // The model takes the seed as pending at once. Callers write it well
        // away from any segment end, so that the core sees the same order.
        task set_seed(input logic [31:0] value);
            write_register(REG_SEED, value);
            if (!last_write_okay)
                return;
            model.seed_next    = value;
            model.seed_pending = 1;
        endtask

        // =====================================================================
        // Test steps
        // =====================================================================

        task wait_sent(input real limit_ns);
            real start;

            start = $realtime;
            while (send_queue.size() > 0 || desc_valid) begin
                @(posedge clk_line);
                if ($realtime - start > limit_ns) begin
                    fail($sformatf("%0d descriptors not accepted within %0.0f ns", send_queue.size(), limit_ns));
                    return;
                end
            end
        endtask

        task wait_answered(input real limit_ns);
            real start;

            wait_sent(limit_ns);
            start = $realtime;
            while (model.unanswered() > 0) begin
                @(posedge clk_line);
                if ($realtime - start > limit_ns) begin
                    fail($sformatf("%0d descriptors not answered within %0.0f ns", model.unanswered(), limit_ns));
                    return;
                end
            end
        endtask

        task wait_segments_done(input real limit_ns);
            logic [31:0] segments;
            real         start;

            start = $realtime;
            forever begin
                read_register(REG_SEGMENTS, segments);
                if (longint'(segments) == model.count_segments)
                    return;
                if (longint'(segments) > model.count_segments) begin
                    fail($sformatf("SEGMENTS reads %0d, model has %0d", segments, model.count_segments));
                    return;
                end
                if ($realtime - start > limit_ns) begin
                    fail($sformatf("SEGMENTS stays at %0d, model has %0d", segments, model.count_segments));
                    return;
                end
                #(40.0);
            end
        endtask

        task wait_quiet();
            wait_answered(40000.0);
            wait_segments_done(40000.0);
        endtask

        task wait_egress_drained(input real limit_ns);
            real start;

            start = $realtime;
            while (model.beats_due() > 0) begin
                @(posedge clk_core);
                if ($realtime - start > limit_ns) begin
                    fail($sformatf("egress beats still due: %0d leaf, %0d level 1, %0d level 2, %0d eviction",
                                   model.expected_beats[0].size(), model.expected_beats[1].size(),
                                   model.expected_beats[2].size(), model.expected_beats[3].size()));
                    return;
                end
            end
        endtask

        task rollover();
            wait_quiet();
            write_register(REG_CONTROL, 32'h1);
            model.segment_end();
            wait_segments_done(40000.0);
            wait_egress_drained(40000.0);
        endtask

        task check_counters();
            logic [31:0] value;

            expect_register(REG_DESCRIPTORS, 32'(model.count_descriptors));
            expect_register(REG_HITS,        32'(model.count_hits));
            expect_register(REG_EVICTIONS,   32'(model.count_evictions));
            expect_register(REG_LEAF_PAGES,  32'(model.count_leaf_pages));
            expect_register(REG_SEGMENTS,    32'(model.count_segments));
            read_register(REG_BANK_STALLS, value);
            note($sformatf("BANK_STALLS %0d", value));
        endtask

        // A counter read in traffic lies between the model count when the read
        // starts and what every outstanding insert could add by its end. The
        // model runs ahead of the core only at segment ends and flushes.
        task check_counter_in_traffic(input logic [11:0] address);
            logic [31:0] value;
            longint      low;
            longint      high;

            low = model.counter(address);
            if (address == REG_SEGMENTS || address == REG_LEAF_PAGES)
                low = low - 1;
            if (address == REG_EVICTIONS)
                low = low - 2048;
            if (last_counter_value.exists(address) && last_counter_value[address] > low)
                low = last_counter_value[address];
            read_register(address, value);
            high = model.counter(address) + longint'(model.pending_descriptors.size()) + 2;
            if (address == REG_BANK_STALLS)
                high = core_cycle;
            if (rst_core_n && (longint'(value) < low || longint'(value) > high))
                fail($sformatf("%s read %0d during traffic, outside %0d to %0d", register_name(address),
                               value, low, high));
            last_counter_value[address] = longint'(value);
        endtask

        task check_counters_in_traffic();
            check_counter_in_traffic(REG_DESCRIPTORS);
            check_counter_in_traffic(REG_HITS);
            check_counter_in_traffic(REG_EVICTIONS);
            check_counter_in_traffic(REG_BANK_STALLS);
            check_counter_in_traffic(REG_LEAF_PAGES);
            check_counter_in_traffic(REG_SEGMENTS);
        endtask

        // ---------------------------------------------------------------------
        // Resets
        // ---------------------------------------------------------------------

        function real core_reset_length();
            real length;

            length = real'(CORE_RESET_CORE_CYCLES) * core_period;
            if (real'(CORE_RESET_LINE_CYCLES) * LINE_PERIOD > length)
                length = real'(CORE_RESET_LINE_CYCLES) * LINE_PERIOD;
            if (real'(CORE_RESET_HCLK_CYCLES) * HCLK_PERIOD > length)
                length = real'(CORE_RESET_HCLK_CYCLES) * HCLK_PERIOD;
            return length + 0.01;
        endfunction

        function real line_reset_length();
            real length;

            length = real'(LINE_RESET_LINE_CYCLES) * LINE_PERIOD;
            if (real'(LINE_RESET_CORE_CYCLES) * core_period > length)
                length = real'(LINE_RESET_CORE_CYCLES) * core_period;
            return length + 0.01;
        endfunction

        // hresetn also needs 8 clk_core cycles, which 4 hclk cycles cover at the
        // nominal periods.
        function int ahb_reset_cycles();
            int cycles;

            cycles = AHB_RESET_HCLK_CYCLES;
            while (real'(cycles) * HCLK_PERIOD < real'(AHB_RESET_CORE_CYCLES) * core_period)
                cycles++;
            return cycles;
        endfunction

        task pulse_line_reset(input real length);
            drive_rst_line_n = 1'b0;
            #(length);
            drive_rst_line_n = 1'b1;
        endtask

        task pulse_core_reset(input real length);
            drive_rst_core_n = 1'b0;
            #(length);
            drive_rst_core_n = 1'b1;
        endtask

        // hresetn is synchronous to hclk, so it moves just after an edge.
        task assert_ahb_reset();
            @(posedge hclk);
            #(HOLD);
            drive_hresetn = 1'b0;
            model.register_seed          = '0;
            model.register_segment_pages = 32'h0000_FFFF;
        endtask

        task release_ahb_reset(input int cycles);
            repeat (cycles) @(posedge hclk);
            #(HOLD);
            drive_hresetn = 1'b1;
        endtask

        // The resets fall just after time zero, before the first clock edge,
        // so that the reset synchronizers see a real falling edge.
        task power_up();
            #(0.1);
            drive_rst_core_n = 1'b0;
            drive_rst_line_n = 1'b0;
            drive_hresetn    = 1'b0;
            #(100.0);
            ports_judged = 1;
            @(posedge hclk);
            #(HOLD);
            drive_hresetn    = 1'b1;
            drive_rst_line_n = 1'b1;
            drive_rst_core_n = 1'b1;
            #(300.0 * core_period);
        endtask

        // Settles a line reset at a quiet point and resolves it from DESCRIPTORS.
        task settle_line_reset();
            logic [31:0] inserted;

            if (!model.commit_hold)
                return;
            wait_answered(40000.0);
            read_register(REG_DESCRIPTORS, inserted);
            model.resolve_line_reset(longint'(inserted));
        endtask

        // The run's traffic settings, restored before the closing checks
        task traffic_settings(input int source, input int responses, input int egress);
            source_percent       = source;
            resp_ready_percent   = responses;
            egress_ready_percent = egress;
        endtask

        // =====================================================================
        // Traffic helpers
        // =====================================================================

        logic [31:0] flow_pool [];

        function void make_pool(input int size);
            flow_pool = new[size];
            foreach (flow_pool[k])
                flow_pool[k] = random.next32();
        endfunction

        function logic [31:0] pool_flow();
            return flow_pool[random.range(0, flow_pool.size() - 1)];
        endfunction

        function void send_random(input int count);
            for (int k = 0; k < count; k++)
                send(pool_flow());
        endfunction

        // Flow of a chosen bucket and tag under the seed in use
        function logic [31:0] flow_at(input int bank, input int set, input int tag);
            return digest_for(model.seed_current, bank, set, 22'(tag));
        endfunction

        // A new flow for a full bucket, so that its insert evicts exactly
        // one head. Only valid at a quiet point, when the model is current.
        function logic [31:0] flow_evicting(inout bit used [TABLE_BANKS][TABLE_SETS]);
            int          bank;
            int          set;
            logic [21:0] tag;

            for (int attempt = 0; attempt < 20000; attempt++) begin
                bank = random.range(0, 3);
                set  = random.range(0, 255);
                if (used[bank][set] || !model.bucket[bank][set][63] || !model.bucket[bank][set][127])
                    continue;
                do
                    tag = 22'(random.next32());
                while (tag == model.bucket[bank][set][61:40] || tag == model.bucket[bank][set][125:104]);
                used[bank][set] = 1;
                return flow_at(bank, set, int'(tag));
            end
            fail("no full bucket left for an evicting flow");
            return '0;
        endfunction

        // A flow already in the table, so that its insert hits and issues no
        // eviction record. Only valid at a quiet point.
        function logic [31:0] flow_hitting();
            int bank;
            int set;
            int way;

            for (int attempt = 0; attempt < 20000; attempt++) begin
                bank = random.range(0, 3);
                set  = random.range(0, 255);
                way  = random.range(0, 1);
                if (model.bucket[bank][set][64 * way + 63])
                    return flow_at(bank, set, int'(model.bucket[bank][set][64 * way + 40 +: 22]));
            end
            fail("no flow in the table to hit");
            return '0;
        endfunction

        // =====================================================================
        // Vectors of the reference model
        // =====================================================================

        logic [131:0] hash_vectors   [0:511];
        logic [351:0] insert_vectors [0:1023];
        logic [127:0] record_vectors [0:255];

        function int load_count(input int size, input string kind);
            if (size == 0)
                fail($sformatf("no %s vectors could be read", kind));
            return size;
        endfunction

        task load_hash_vectors(output int count);
            foreach (hash_vectors[k])
                hash_vectors[k] = '1;
            $readmemh("tests/cases/vectors/hash.hex", hash_vectors);
            count = 0;
            while (count < 512 && hash_vectors[count] !== '1)
                count++;
            count = load_count(count, "hash");
        endtask

        task load_insert_vectors(input string file, output int count);
            foreach (insert_vectors[k])
                insert_vectors[k] = '1;
            $readmemh(file, insert_vectors);
            count = 0;
            while (count < 1024 && insert_vectors[count] !== '1)
                count++;
            count = load_count(count, file);
        endtask

        task load_record_vectors(input string file, output int count);
            foreach (record_vectors[k])
                record_vectors[k] = '1;
            $readmemh(file, record_vectors);
            count = 0;
            while (count < 256 && record_vectors[count] !== '1)
                count++;
            count = load_count(count, file);
        endtask

        task check_hash_vectors();
            int          count;
            logic [31:0] digest;
            logic [31:0] key;
            logic [31:0] hash;

            load_hash_vectors(count);
            for (int k = 0; k < count; k++) begin
                digest = hash_vectors[k][131:100];
                key    = hash_vectors[k][99:68];
                hash   = flow_hash(digest, key);
                if (hash !== hash_vectors[k][67:36] || {2'b0, hash[1:0]} !== hash_vectors[k][35:32]
                    || hash[9:2] !== hash_vectors[k][31:24] || {2'b0, hash[31:10]} !== hash_vectors[k][23:0])
                    fail($sformatf("hash of %h under seed %h: bench %h, vector %h", digest, key, hash,
                                   hash_vectors[k][67:36]));
                if (digest_for(key, int'(hash[1:0]), int'(hash[9:2]), hash[31:10]) !== digest)
                    fail($sformatf("inverse hash of %h under seed %h", digest, key));
            end
            note($sformatf("%0d hash vectors agree with the bench model", count));
        endtask

        // Sends vector lines first to last as they are, for the bench model to
        // predict and the vector to confirm.
        task send_vectors(input int first, input int last);
            for (int k = first; k <= last; k++) begin
                model.vector_queue.push_back(insert_vectors[k]);
                send_queue.push_back(insert_vectors[k][303:176]);
            end
        endtask

        // =====================================================================
        // Run: workload
        // =====================================================================

        // Random flows at the full line rate, 8 leaf pages per segment, counter
        // reads in the background and one seed change after the measured window.
        // Review findings 1 and 4.
        task run_workload();
            real cycles_per_descriptor;

            set_segment_pages(7);
            make_pool(4096);
            window_first = 1024;
            window_last  = 17408;
            send_random(24576);

            while (send_queue.size() > 0) begin
                #(500.0);
                check_counters_in_traffic();
                if (accepted_total > 18432 && accepted_total < 19200 && !model.seed_pending)
                    set_seed(random.next32());
            end
            wait_answered(40000.0);

            cycles_per_descriptor = real'(window_last_cycle - window_first_cycle) / real'(window_last - window_first);
            $display("FIGURE cycles_per_descriptor %0.3f", cycles_per_descriptor);
            $display("FIGURE workload_window_start_ns %0.1f", window_first_time);
            $display("FIGURE workload_window_end_ns %0.1f", window_last_time);
            if (cycles_per_descriptor > 1.5)
                fail($sformatf("%0.3f core cycles per descriptor, above 1.5", cycles_per_descriptor));
        endtask

        // =====================================================================
        // Run: repeat
        // =====================================================================

        // One leaf page per segment, so that every segment end leaves a FIFO
        // backlog that the core then reads one insert per cycle. Offsets are
        // random, so a write that ORs into the old word shows at once.
        // Review finding 1.
        task run_repeat();
            int count;
            int bank;
            int set;
            int base_tag;

            set_segment_pages(0);
            load_insert_vectors("tests/cases/vectors/insert_directed.hex", count);
            send_vectors(0, count - 1);
            wait_answered(40000.0);

            random_offsets = 1;
            for (int distance = 1; distance <= 16; distance++) begin
                // one flow per bucket, each seen again after distance inserts
                logic [31:0] flows [$];

                for (int k = 0; k < distance; k++)
                    flows.push_back(flow_at(random.range(0, 3), random.range(0, 255), int'(random.next32())));
                for (int round = 0; round < 6; round++)
                    foreach (flows[k])
                        send(flows[k]);

                // three tags per bucket in turn, so every repeat misses and evicts
                flows.delete();
                for (int k = 0; k < distance; k++) begin
                    bank     = random.range(0, 3);
                    set      = random.range(0, 255);
                    base_tag = int'(random.next32() & 32'h3F_FFF0);
                    for (int tag = 0; tag < 3; tag++)
                        flows.push_back(flow_at(bank, set, base_tag + tag));
                end
                for (int round = 0; round < 6; round++)
                    for (int k = 0; k < distance; k++)
                        send(flows[3 * k + round % 3]);

                // a repeated bucket with the inserts between it in the same bank
                flows.delete();
                bank = random.range(0, 3);
                set  = random.range(0, 255);
                for (int round = 0; round < 4; round++) begin
                    send(flow_at(bank, set, 5 + round % 2));
                    for (int k = 1; k < distance; k++)
                        send(flow_at(bank, (set + k) % 256, int'(random.next32())));
                end
            end
            wait_answered(40000.0);
            random_offsets = 0;
        endtask

        // =====================================================================
        // Run: single_bank
        // =====================================================================

        task run_single_bank();
            longint      first_cycle;
            logic [31:0] inserted;
            logic [31:0] stalls;
            logic [31:0] bank_flows [];

            // 700 flows in bank 0 for 512 heads, so hits and evictions mix
            bank_flows = new[700];
            foreach (bank_flows[k])
                bank_flows[k] = flow_at(0, random.range(0, 255), int'(random.next32()));

            // The FIFO fills behind stalled responses first, so that the
            // core then reads as fast as the bank lets it.
            resp_ready_stall = 1;
            for (int k = 0; k < 2500; k++)
                send(bank_flows[random.range(0, 699)]);
            #(300.0);
            read_register(REG_DESCRIPTORS, inserted);
            first_cycle      = core_cycle;
            resp_ready_stall = 0;
            wait_answered(40000.0);
            $display("FIGURE single_bank_cycles_per_insert %0.2f",
                     real'(core_cycle - first_cycle) / real'(model.count_descriptors - longint'(inserted)));

            // Bank 3 with eight sets: repeats at short distance behind conflicts
            for (int k = 0; k < 600; k++)
                send(flow_at(3, random.range(0, 7), random.range(0, 2)));
            wait_answered(40000.0);

            // Banks in pairs, then every bank
            for (int k = 0; k < 600; k++)
                send(flow_at(k / 2 % 4, random.range(0, 255), int'(random.next32())));
            wait_answered(40000.0);

            read_register(REG_BANK_STALLS, stalls);
            if (stalls == 0)
                fail("BANK_STALLS stays 0 under single-bank traffic");
        endtask

        // =====================================================================
        // Run: evict
        // =====================================================================

        task evicting_inserts(input int count);
            bit used [TABLE_BANKS][TABLE_SETS];

            wait_quiet();
            for (int k = 0; k < count; k++)
                send(flow_evicting(used));
            wait_answered(40000.0);
        endtask

        // Review finding 12 (odd record at a segment end).
        task run_evict();
            int          bank [64];
            int          set [64];
            int          pick;
            logic [31:0] key;

            // An empty segment that applies a seed, so records carry a nonzero seed
            key = 32'h0BAD_F00D ^ random.next32();
            set_seed(key);
            rollover();

            // 64 buckets with four flows each, in random order
            foreach (bank[k]) begin
                bank[k] = random.range(0, 3);
                set[k]  = random.range(0, 255);
            end
            for (int k = 0; k < 3000; k++) begin
                pick = random.range(0, 63);
                send(flow_at(bank[pick], set[pick], 100 + random.range(0, 3)));
            end
            wait_answered(40000.0);
            rollover();

            // Segment ends after an odd, an even and no eviction record
            evicting_inserts(3);
            rollover();
            evicting_inserts(4);
            rollover();
            for (int k = 0; k < 20; k++)
                send(flow_hitting());
            wait_answered(40000.0);
            rollover();

            // Three flows in turn in each of 40 buckets, then one more eviction
            for (int k = 0; k < 40; k++)
                for (int j = 0; j < 3; j++)
                    send(flow_at(bank[k], set[k], 200 + j));
            evicting_inserts(1);
        endtask

        // =====================================================================
        // Run: backpressure
        // =====================================================================

        task run_backpressure();
            bit ready_fell;

            make_pool(3000);
            set_segment_pages(1);

            note("backpressure: random responses");
            traffic_settings(90, 30, 100);
            send_random(1500);
            wait_answered(80000.0);

            note("backpressure: random egress");
            traffic_settings(100, 100, 25);
            send_random(1500);
            wait_answered(80000.0);

            note("backpressure: both random");
            traffic_settings(70, 50, 50);
            send_random(1500);
            wait_answered(80000.0);

            note("backpressure: long stalls");
            traffic_settings(100, 100, 100);
            send_random(3000);
            #(300.0);
            resp_ready_stall = 1;
            #(3000.0);
            ready_fell = !desc_ready;
            resp_ready_stall = 0;
            #(600.0);
            egress_ready_stall = 1;
            #(3000.0);
            ready_fell = ready_fell && !desc_ready;
            egress_ready_stall = 0;
            #(600.0);
            resp_ready_stall   = 1;
            egress_ready_stall = 1;
            #(2000.0);
            check_counters_in_traffic();
            resp_ready_stall   = 0;
            #(200.0);
            egress_ready_stall = 0;
            wait_answered(80000.0);
            if (!ready_fell)
                fail("desc_ready did not fall while the outputs were stalled");
        endtask

        // =====================================================================
        // Run: rollover
        // =====================================================================

        task send_and_roll(input int count, input string what);
            note($sformatf("rollover: %s", what));
            send_random(count);
            rollover();
        endtask

        // Review findings 1, 3, 4 and 12.
        task run_rollover();
            make_pool(3000);

            send_and_roll(1, "one leaf entry");
            send_and_roll(0, "empty segment");
            send_and_roll(333, "odd leaf entries");
            send_and_roll(511, "511 leaf entries");
            send_and_roll(512, "512 leaf entries, open page empty");
            send_and_roll(1101, "two full pages and an odd page");

            note("rollover: one page per segment at the line rate");
            set_segment_pages(0);
            longest_ready_gap = 0.0;
            send_random(2600);
            wait_answered(40000.0);
            $display("FIGURE segment_end_gap_cycles %0d", int'(longest_ready_gap / core_period));
            rollover();

            note("rollover: three pages per segment, odd and even eviction records");
            set_segment_pages(2);
            send_random(3172);
            wait_quiet();
            evicting_inserts(model.evict_odd_valid ? 2 : 1);
            rollover();
            send_random(200);
            wait_quiet();
            evicting_inserts(model.evict_odd_valid ? 1 : 2);
            rollover();

            // Hits only, because eviction records would fill their queue
            // while the egress is stalled and stop the inserts.
            note("rollover: command while a leaf page drains");
            wait_quiet();
            egress_ready_stall = 1;
            for (int k = 0; k < 512 + 10; k++)
                send(flow_hitting());
            wait_answered(40000.0);
            wait_segments_done(40000.0);
            fork
                begin
                    #(400.0);
                    egress_ready_stall = 0;
                    egress_ready_percent = 60;
                end
            join_none
            write_register(REG_CONTROL, 32'h1);
            model.segment_end();
            wait_segments_done(40000.0);
            wait_egress_drained(40000.0);
            egress_ready_percent = 100;

            // 257 leaf pages fill one level-1 page and start a second, so the
            // level-2 page holds two entries.
            note("rollover: a full level-1 page");
            set_segment_pages(65535);
            send_random(257 * 512 + 3);
            wait_answered(400000.0);
            rollover();

            // The write makes the open page of 100 entries the last of its
            // segment, so the next 512 inserts form a segment of their own.
            note("rollover: SEGMENT_PAGES compared at each leaf seal");
            set_segment_pages(65535);
            send_random(100);
            wait_quiet();
            set_segment_pages(0);
            send_random(412 + 512 + 10);
            wait_answered(40000.0);
            rollover();
            set_segment_pages(65535);
        endtask

        // =====================================================================
        // Run: seed
        // =====================================================================

        task seed_change_by_rollover(input logic [31:0] key);
            logic [31:0] status;

            wait_quiet();
            set_seed(key);
            wait_config_taken();
            read_status(status);
            if (!status[1])
                fail("STATUS SEED_PENDING clear after a SEED write");
            rollover();
            read_status(status);
            if (status[1])
                fail("STATUS SEED_PENDING still set after the seed change");
        endtask

        // ---------------------------------------------------------------------
        // FIFO read stop at a segment end
        // ---------------------------------------------------------------------

        function void start_stop_record();
            response_times.delete();
            beat_times.delete();
            ready_low_times.delete();
            flush_records.delete();
            gap_recording   = 1;
            flush_recording = 1;
        endfunction

        function void end_stop_record();
            gap_recording   = 0;
            flush_recording = 0;
        endfunction

        // Sets with an odd number of heads among the flush records that the
        // model logged from index first on. The log is read rather than the
        // table at a quiet point, because inserts change the table up to a
        // page-count end.
        function int odd_head_sets(input int first);
            bit odd [TABLE_SETS];
            int count;

            for (int k = first; k < model.flush_log.size(); k++)
                odd[model.flush_log[k][71:64]] ^= 1'b1;
            count = 0;
            foreach (odd[set])
                count += int'(odd[set]);
            return count;
        endfunction

        // The stop measured here can only be shorter than the real one. The
        // segment-end event lies between event_earliest and event_latest, and
        // beats and ready-low cycles are counted from event_earliest.
        function void check_stop(input string what, input real event_earliest, input real event_latest,
                                 input real answered, input bit seed_change, input int odd_sets);
            real stop;
            int  beats;
            int  ready_low;
            real bound;

            stop = (answered - real'(ANSWER_LINE_CYCLES) * LINE_PERIOD - real'(ANSWER_CORE_CYCLES) * core_period
                    - event_latest) / core_period;
            beats = 0;
            foreach (beat_times[k])
                if (beat_times[k] > event_earliest && beat_times[k] <= answered)
                    beats++;
            ready_low = 0;
            foreach (ready_low_times[k])
                if (ready_low_times[k] > event_earliest && ready_low_times[k] <= answered)
                    ready_low++;
            bound = real'(STOP_LANDING + beats + STOP_CONTROL + ready_low);
            if (seed_change)
                bound += real'(STOP_FLUSH) + STOP_ODD_SET * real'(odd_sets);
            note($sformatf("%s: FIFO reads stopped for at least %0.0f core cycles, bound %0.1f with %0d beats%s",
                           what, stop, bound, beats,
                           seed_change ? $sformatf(" and %0d odd sets", odd_sets) : ""));
            if (stop > bound)
                fail($sformatf("%s: FIFO reads stopped for at least %0.0f core cycles, above the bound of %0.1f",
                               what, stop, bound));
        endfunction

        // Flush records as seen at the port. Way order within a bucket is
        // left to the model, since a record does not carry its way.
        function void check_flush_records(input string what, input longint expected);
            logic [9:0] bucket;
            logic [9:0] previous;
            int         heads;

            if (longint'(flush_records.size()) != expected)
                fail($sformatf("%s: %0d flush records at the port, %0d heads in the table", what,
                               flush_records.size(), expected));
            heads = 0;
            foreach (flush_records[k]) begin
                bucket = {flush_records[k][71:64], flush_records[k][63:62]};
                heads  = k > 0 && bucket == previous ? heads + 1 : 1;
                if (k > 0 && bucket < previous)
                    fail($sformatf("%s: flush record %0d for set %0d bank %0d after set %0d bank %0d", what, k,
                                   bucket[9:2], bucket[1:0], previous[9:2], previous[1:0]));
                if (heads > 2)
                    fail($sformatf("%s: %0d flush records for set %0d bank %0d", what, heads, bucket[9:2],
                                   bucket[1:0]));
                previous = bucket;
            end
        endfunction

        // Responses are held back until the FIFO is full, so that the core
        // reads the next segment as soon as the segment end lets it.
        task rollover_with_backlog(input string what, input bit hitting);
            logic [31:0] inserted;
            longint      first;
            longint      flushed;
            int          logged;
            real         written;
            bit          seed_change;
            int          next;

            wait_quiet();
            wait_egress_drained(40000.0);
            seed_change = model.seed_pending;
            flushed     = model.count_flush_records;
            logged      = model.flush_log.size();
            first       = model.count_descriptors;
            start_stop_record();
            resp_ready_stall = 1;
            for (int k = 0; k < 100; k++)
                send(hitting ? flow_hitting() : pool_flow());
            #(400.0);
            read_register(REG_DESCRIPTORS, inserted);
            write_register(REG_CONTROL, 32'h1);
            written = $realtime - HOLD;
            model.segment_end_after(longint'(inserted));
            resp_ready_stall = 0;
            wait_answered(40000.0);
            wait_segments_done(40000.0);
            wait_egress_drained(40000.0);
            end_stop_record();

            next = int'(longint'(inserted) - first);
            if (response_times.size() <= next) begin
                fail($sformatf("%s: no response for the first insert of the next segment", what));
                return;
            end
            check_stop(what, written, written + real'(CONFIG_CORE_CYCLES) * core_period, response_times[next],
                       seed_change, odd_head_sets(logged));
            if (seed_change)
                check_flush_records(what, model.count_flush_records - flushed);
        endtask

        task quiet_core_reset();
            wait_quiet();
            wait_egress_drained(40000.0);
            pulse_core_reset(core_reset_length());
            wait_core_out_of_reset();
        endtask

        // ---------------------------------------------------------------------
        // SEED write against the apply step of a segment end
        // ---------------------------------------------------------------------

        task wait_segment_middle();
            real start;

            start = $realtime;
            while (model.seed_pending || model.seed_undecided || model.leaf_entries.size() < 100
                   || model.leaf_entries.size() > 250) begin
                @(posedge clk_line);
                if ($realtime - start > 20000.0) begin
                    fail("no segment reached 100 entries with no seed pending");
                    return;
                end
            end
        endtask

        // The last eviction beat of a flushing segment end is held at the
        // port and let go so that it leaves offset_cycles before the address
        // phase of a SEED write. The hclk edge is chosen among the next ones
        // for its phase to clk_core, so the offset is met within 0.1 ns. STATUS
        // read 200 ns later, long before the next segment can end, tells at
        // which segment end the seed applies.
        task seed_against_apply(input real offset_cycles);
            logic [31:0] status;
            logic [31:0] applying;
            logic [31:0] written;
            real         start;
            real         now;
            real         issue;
            real         leave;
            real         candidate;
            real         aligned;
            real         error;
            real         best_error;
            int          lead;
            int          cycles;
            bit          applied;
            string       where;

            if (!model.seed_pending) begin
                wait_segment_middle();
                set_seed(model.seed_current == 32'hA000_0001 ? 32'hB000_0001 : 32'hA000_0001);
                if (model.leaf_entries.size() > 400)
                    fail("SEED write ended too close to the page-count end for this step");
            end
            applying = model.seed_next;
            written  = applying == 32'hA000_0001 ? 32'hB000_0001 : 32'hA000_0001;

            last_held       = 0;
            drive_last_hold = 1'b1;
            start           = $realtime;
            while (!last_held) begin
                @(posedge clk_core);
                if ($realtime - start > 20000.0) begin
                    fail("no flushing segment end within 20 us");
                    drive_last_hold = 1'b0;
                    return;
                end
            end
            if (!last_held_data[120])
                fail("the last eviction beat of a flushing segment end holds no flush record");
            if (model.seed_pending || model.seed_current !== applying)
                fail("the model has not applied the seed by the last eviction beat of its segment end");
            model.seed_undecided = 1;

            @(posedge hclk);
            #(HOLD);
            now        = $realtime;
            lead       = 0;
            issue      = 0.0;
            leave      = 0.0;
            best_error = 1.0e9;
            for (int edges = 2; edges <= 10; edges++) begin
                candidate = hclk_edge_time + real'(edges) * HCLK_PERIOD;
                cycles    = int'((candidate - offset_cycles * core_period - core_edge_time) / core_period);
                aligned   = core_edge_time + real'(cycles) * core_period;
                error     = candidate - offset_cycles * core_period - aligned;
                if (error < 0.0)
                    error = -error;
                if (aligned - core_period / 2.0 > now + HOLD && error < best_error - 0.001) begin
                    best_error = error;
                    lead       = edges;
                    issue      = candidate;
                    leave      = aligned;
                end
            end
            fork
                begin
                    repeat (lead - 2) @(posedge hclk);
                    if (lead > 2)
                        #(HOLD);
                    write_register(REG_SEED, written);
                end
                begin
                    #(leave - core_period / 2.0 - $realtime);
                    drive_last_hold = 1'b0;
                end
            join

            #(200.0);
            read_status(status);
            applied = !status[1];
            where   = applied ? "that segment end" : "the next segment end";
            note($sformatf("seed: SEED write issued %0.2f core cycles after the last eviction beat, applied at %s",
                           (issue - eviction_last_time) / core_period, where));
            model.resolve_seed(written, applied);
        endtask

        // One leaf page per segment and single-bank traffic, so that
        // descriptors wait at every segment end. Each step meets one
        // flushing segment end.
        task run_seed_against_apply();
            quiet_core_reset();
            set_segment_pages(0);

            // Bank 0 flows under seed A000_0001, three for each head
            flow_pool = new[1536];
            foreach (flow_pool[k])
                flow_pool[k] = digest_for(32'hA000_0001, 0, random.range(0, 255), 22'(random.next32()));

            for (int step = 0; step < 28; step++) begin
                if (send_queue.size() < 1000)
                    send_random(1000);
                seed_against_apply(-7.0 + 0.5 * real'(step));
            end
            wait_answered(40000.0);
        endtask

        // Review findings 2, 5, 6 and 12.
        task run_seed();
            int          count;
            int          records;
            int          last;
            longint      flushed;
            int          logged;
            logic [31:0] key_a;
            logic [31:0] key_b;
            logic [31:0] status;

            check_hash_vectors();

            // Three flows that share a bucket under one seed and not another
            load_insert_vectors("tests/cases/vectors/insert_collide.hex", count);
            load_record_vectors("tests/cases/vectors/collide_flush.hex", records);
            key_a = insert_vectors[0][335:304];
            key_b = insert_vectors[count - 1][335:304];
            if (model.seed_current !== key_a)
                fail($sformatf("collision vectors start under seed %h, bench under %h", key_a, model.seed_current));
            send_vectors(0, count / 2 - 1);
            wait_answered(40000.0);
            model.flush_log.delete();
            seed_change_by_rollover(key_b);
            if (model.flush_log.size() != records)
                fail($sformatf("%0d flush records in the model, %0d in the vectors", model.flush_log.size(),
                               records));
            foreach (model.flush_log[k])
                if (k < records && model.flush_log[k] !== record_vectors[k])
                    fail($sformatf("flush record %0d: bench model %h, reference model %h", k, model.flush_log[k],
                                   record_vectors[k]));
            send_vectors(count / 2, count - 1);
            wait_answered(40000.0);

            // Full table: two new flows in every bucket, then a flush of 2,048
            note("seed: flush of a full table");
            for (int set = 0; set < TABLE_SETS; set++)
                for (int bank = 0; bank < TABLE_BANKS; bank++) begin
                    send(flow_at(bank, set, 1000 + set));
                    send(flow_at(bank, set, 2000 + set));
                end
            wait_answered(40000.0);
            flushed = model.count_flush_records;
            set_seed(random.next32());
            wait_config_taken();
            rollover_with_backlog("seed: full table", 1);
            if (model.count_flush_records - flushed != 2048)
                fail($sformatf("%0d flush records for a full table", model.count_flush_records - flushed));
            expect_register(REG_EVICTIONS, 32'(model.count_evictions));
            read_status(status);
            if (status[1])
                fail("STATUS SEED_PENDING still set after the seed change");

            // Seed change at a page-count end with write-backs in flight to the
            // buckets that the flush reads first
            note("seed: flush at a page-count end in line-rate traffic");
            wait_quiet();
            set_segment_pages(0);
            make_pool(12);
            for (int k = 0; k < 12; k++)
                flow_pool[k] = flow_at(k % 4, k / 4, 7 + k);
            last    = 511 - model.leaf_entries.size();
            flushed = model.count_flush_records;
            logged  = model.flush_log.size();
            start_stop_record();
            send_random(1200);
            while (model.leaf_entries.size() < 100)
                @(posedge clk_line);
            set_seed(random.next32());
            if (model.leaf_entries.size() > 300)
                fail("SEED write ended too close to the page-count end for this step");
            wait_answered(40000.0);
            end_stop_record();

            // The page seals once its last entry is written, which is before
            // that insert's response reaches the port.
            if (response_times.size() < last + 2)
                fail("seed: no response for the first insert after the page-count end");
            else
                check_stop("seed: page-count end", response_times[last] - real'(ANSWER_LINE_CYCLES) * LINE_PERIOD
                           - real'(ANSWER_CORE_CYCLES) * core_period, response_times[last], response_times[last + 1],
                           1, odd_head_sets(logged));
            check_flush_records("seed: page-count end", model.count_flush_records - flushed);

            // Two writes before one segment end, then a write of the same value
            note("seed: two writes, then the same value again");
            set_segment_pages(65535);
            send_random(50);
            wait_quiet();
            set_seed(random.next32());
            wait_config_taken();
            seed_change_by_rollover(random.next32());
            send_random(50);
            seed_change_by_rollover(model.seed_current);
            send_random(50);
            wait_answered(40000.0);

            note("seed: stop at a seed change on a near-empty table");
            quiet_core_reset();
            make_pool(300);
            send_random(1);
            wait_answered(40000.0);
            set_seed(32'h0000_0001);
            wait_config_taken();
            rollover_with_backlog("seed: near-empty table", 0);

            note("seed: SEED write against the end of a flushing segment end");
            run_seed_against_apply();

            // One head in every set, way 0 of bank 0
            note("seed: stop at a seed change with one head in every set");
            quiet_core_reset();
            for (int set = 0; set < TABLE_SETS; set++)
                send(flow_at(0, set, 3000 + set));
            wait_answered(40000.0);

            // The filling segment is closed first, so that its leaf page is
            // not among the beats that the measured segment end still sends.
            rollover();
            set_seed(random.next32());
            wait_config_taken();
            rollover_with_backlog("seed: one head in every set", 1);
            if (flush_records.size() != TABLE_SETS)
                fail($sformatf("seed: one head in every set: %0d flush records at the port", flush_records.size()));
        endtask

        // =====================================================================
        // Run: ahb
        // =====================================================================

        task held_transfer(input ahb_request_t request, input bit error_due);
            request.stall = 3;
            ahb_lock();
            ahb_requests.push_back(request);
            ahb_run(0);
            ahb_busy = 0;
            if (ahb_results[0].error != error_due)
                fail($sformatf("held transfer to %s ended %s", register_name(request.address),
                               ahb_results[0].error ? "ERROR" : "OKAY"));
        endtask

        // A SEED write on a quiet core with no seed pending, followed back to
        // back by STATUS reads that must all show SEED_PENDING. The hclk edge
        // that ends the write is chosen among the next ones for its phase to
        // clk_core.
        task seed_pending_from_write(input int slowdown, input real phase_target, input logic [31:0] value);
            real   period;
            real   candidate;
            real   phase;
            real   error;
            real   best_error;
            real   best_phase;
            int    lead;
            string when;

            // Table clear at the rated rate
            quiet_core_reset();
            while (!desc_ready)
                @(posedge clk_line);

            @(posedge clk_core);
            core_slowdown = slowdown;
            period        = core_period * real'(slowdown);

            ahb_lock();
            repeat (2) @(posedge clk_core);
            @(posedge hclk);
            #(HOLD);

            // Write end nearest the target phase
            lead       = 0;
            best_error = 1.0e9;
            best_phase = 0.0;
            for (int edges = 0; edges < 16; edges++) begin
                candidate = hclk_edge_time + real'(edges + 2) * HCLK_PERIOD;
                phase     = (candidate - core_edge_time) / period;
                phase     = phase - real'(int'($floor(phase)));
                error     = phase - phase_target;
                if (error < 0.0)
                    error = -error;
                if (error > 0.5)
                    error = 1.0 - error;
                if (error < best_error - 0.001) begin
                    best_error = error;
                    best_phase = phase;
                    lead       = edges;
                end
            end
            repeat (lead) @(posedge hclk);
            if (lead > 0)
                #(HOLD);

            // SEED write and STATUS reads
            ahb_requests.push_back(ahb_request(1, REG_SEED, value, 3'b010));
            repeat (12)
                ahb_requests.push_back(ahb_request(0, REG_STATUS, '0, 3'b010));
            ahb_run(1);
            ahb_busy = 0;
            model.register_seed = value;
            model.seed_next     = value;
            model.seed_pending  = 1;

            when = $sformatf("SEED write ending %0.2f cycles after a clk_core edge, clk_core at 1/%0d rate",
                             best_phase, slowdown);
            if (ahb_results[0].error)
                fail($sformatf("%s got ERROR", when));
            for (int k = 1; k < ahb_results.size(); k++)
                if (ahb_results[k].error || !ahb_results[k].data[1])
                    fail($sformatf("STATUS read %0d behind a %s: %s %h, SEED_PENDING clear", k, when,
                                   ahb_results[k].error ? "ERROR" : "OKAY", ahb_results[k].data));

            // Back to the rated rate
            @(posedge clk_core);
            core_slowdown = 1;
        endtask

        // hresetn alone, then a SEED write or a ROLLOVER. The core keeps its
        // two-page segments until SEGMENT_PAGES itself is written.
        task ahb_reset_then_write(input bit command);
            set_segment_pages(1);
            seed_change_by_rollover(32'hABCD_0123);
            send_random(700);
            #(300.0);
            assert_ahb_reset();
            release_ahb_reset(6);
            expect_register(REG_SEGMENT_PAGES, 32'h0000_FFFF);
            wait_answered(40000.0);
            if (command)
                rollover();
            else
                set_seed(32'h0000_1234);
            send_random(3000);
            wait_answered(40000.0);
            wait_segments_done(5000.0);
            expect_register(REG_LEAF_PAGES, 32'(model.count_leaf_pages));
        endtask

        // Review finding 7.
        task run_ahb();
            logic [31:0] status;
            int          write_errors;
            logic [11:0] unmapped [6];
            int          slowdowns [2];

            note("ahb: reset values");
            expect_register(REG_ID, ID_VALUE);
            expect_register(REG_CONTROL, '0);
            expect_register(REG_SEGMENT_PAGES, 32'h0000_FFFF);
            expect_register(REG_SEED, '0);
            expect_register(REG_STATUS, '0);
            check_counters();

            note("ahb: writes and read-back");
            write_register(REG_SEGMENT_PAGES, 32'hABCD_0005);
            expect_register(REG_SEGMENT_PAGES, 32'h0000_0005);
            wait_config_taken();
            model.segment_pages_core = 5;
            set_seed(32'hDEAD_BEEF);
            expect_register(REG_SEED, 32'hDEAD_BEEF);
            write_register(REG_CONTROL, 32'hFFFF_FFFE);
            expect_register(REG_CONTROL, '0);
            write_register(REG_ID, 32'h1234_5678);
            expect_register(REG_ID, ID_VALUE);
            write_register(REG_STATUS, 32'hFFFF_FFFF);
            write_register(REG_DESCRIPTORS, 32'h0000_0100);
            write_register(REG_SEGMENTS, 32'h0000_0100);
            wait_config_taken();
            read_status(status);
            if (status !== 32'h0000_0002)
                fail($sformatf("STATUS %h with a seed pending, expected 00000002", status));
            check_counters();

            note("ahb: unmapped addresses");
            unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h7FC, 12'hFFC};
            foreach (unmapped[k]) begin
                write_register(unmapped[k], random.next32());
                expect_register(unmapped[k], '0);
            end

            note("ahb: sizes and alignment");
            expect_error(1, REG_SEED, 32'h1111_1111, 3'b000, "byte write");
            expect_error(1, REG_SEED, 32'h2222_2222, 3'b001, "halfword write");
            expect_error(0, REG_ID, '0, 3'b000, "byte read");
            expect_error(0, REG_DESCRIPTORS, '0, 3'b001, "halfword counter read");
            expect_error(0, REG_ID, '0, 3'b011, "doubleword read");
            expect_error(1, 12'h014, '0, 3'b000, "byte write to an unmapped address");
            expect_error(0, REG_SEED | 12'h002, '0, 3'b010, "misaligned read");
            expect_error(1, REG_SEGMENT_PAGES | 12'h001, 32'h0, 3'b010, "misaligned write");
            expect_register(REG_SEED, 32'hDEAD_BEEF);
            expect_register(REG_SEGMENT_PAGES, 32'h0000_0005);

            note("ahb: back-to-back configuration writes");
            ahb_lock();
            ahb_requests.push_back(ahb_request(1, REG_SEGMENT_PAGES, 32'h0000_0003, 3'b010));
            ahb_requests.push_back(ahb_request(1, REG_SEED, 32'hCAFE_F00D, 3'b010));
            ahb_requests.push_back(ahb_request(1, REG_SEGMENT_PAGES, 32'h0000_0004, 3'b010));
            ahb_requests.push_back(ahb_request(0, REG_SEGMENT_PAGES, '0, 3'b010));
            ahb_requests.push_back(ahb_request(0, REG_STATUS, '0, 3'b010));
            ahb_run(0);
            ahb_busy = 0;
            foreach (ahb_results[k])
                if (ahb_results[k].error || ahb_results[k].waits > 8)
                    fail($sformatf("back-to-back transfer %0d: error %b after %0d wait states", k,
                                   ahb_results[k].error, ahb_results[k].waits));
            if (ahb_results[1].waits + ahb_results[2].waits == 0)
                note("ahb: no wait states on writes behind an open transfer");
            if (ahb_results[3].data !== 32'h0000_0004)
                fail($sformatf("SEGMENT_PAGES read right after a write returns %h", ahb_results[3].data));
            model.register_segment_pages = 4;
            model.register_seed          = 32'hCAFE_F00D;
            model.seed_next              = 32'hCAFE_F00D;
            wait_config_taken();
            model.segment_pages_core = 4;

            note("ahb: IDLE and BUSY, other slaves, hready low");
            ahb_lock();
            ahb_requests.push_back(ahb_request(0, REG_ID, '0, 3'b010));
            ahb_requests[0].kind = 2'b00;
            ahb_requests.push_back(ahb_request(1, REG_SEED, 32'h0, 3'b010));
            ahb_requests[1].kind = 2'b01;
            ahb_requests.push_back(ahb_request(0, REG_ID, '0, 3'b010));
            ahb_run(0);
            ahb_busy = 0;
            if (ahb_results[2].data !== ID_VALUE || ahb_results[2].error)
                fail("read behind IDLE and BUSY transfers");
            expect_register(REG_SEED, 32'hCAFE_F00D);

            // Address phase held while another slave's data phase waits: the
            // slave stays silent until hready rises, then takes it once.
            held_transfer(ahb_request(1, REG_SEED, 32'h1111_0000, 3'b000), 1);
            held_transfer(ahb_request(1, REG_SEED, 32'h5A5A_0001, 3'b010), 0);
            expect_register(REG_SEED, 32'h5A5A_0001);
            model.register_seed = 32'h5A5A_0001;
            model.seed_next     = 32'h5A5A_0001;
            wait_config_taken();

            // A transfer with hsel low is not for this slave
            ahb_lock();
            ahb_requests.push_back(ahb_request(1, REG_SEED, 32'h0BAD_0BAD, 3'b010));
            ahb_requests[0].select = 0;
            ahb_run(0);
            ahb_busy = 0;
            expect_register(REG_SEED, 32'h5A5A_0001);

            note("ahb: counters in traffic");
            make_pool(2000);
            send_random(4000);
            while (send_queue.size() > 0) begin
                check_counters_in_traffic();
                read_status(status);
                if (status[0])
                    fail("STATUS CORE_RESET set in traffic");
            end
            wait_quiet();
            check_counters();

            note("ahb: core in reset");
            fork
                pulse_core_reset(600.0);
            join_none
            #(60.0);
            read_status(status);
            if (!status[0])
                fail("STATUS CORE_RESET clear while the core is in reset");
            expect_error(0, REG_DESCRIPTORS, '0, 3'b010, "counter read in core reset");
            expect_error(0, REG_BANK_STALLS, '0, 3'b010, "counter read in core reset");
            expect_error(1, REG_SEED, 32'h7777_7777, 3'b010, "SEED write in core reset");
            expect_error(1, REG_CONTROL, 32'h1, 3'b010, "ROLLOVER in core reset");
            expect_register(REG_ID, ID_VALUE);
            wait (rst_core_n);
            @(posedge hclk);
            read_counter_near_reset(REG_HITS, 0, 0, "right after the core reset");
            do
                read_status(status);
            while (status[0]);
            expect_register(REG_STATUS, '0);
            expect_register(REG_SEED, '0);
            expect_register(REG_SEGMENT_PAGES, 32'h0000_FFFF);
            check_counters();

            // At the rated periods the core takes a write within one hclk
            // cycle, which hides an acknowledge that returns too early. At a
            // quarter of its rate the core takes several hclk cycles.
            note("ahb: SEED_PENDING from the end of a SEED write");
            slowdowns = '{1, 4};
            foreach (slowdowns[k])
                for (int step = 0; step < 4; step++)
                    seed_pending_from_write(slowdowns[k], real'(step) / 4.0, 32'h2468_0000 + 32'(4 * k + step));

            note("ahb: counter read across a core reset");
            for (int offset = 0; offset < 20; offset++) begin
                send_random(200);
                #(300.0);
                fork
                    read_counter_near_reset(REG_DESCRIPTORS, 0,
                                            model.count_descriptors + longint'(model.pending_descriptors.size()),
                                            "across a core reset");
                    begin
                        repeat (offset / 2) @(posedge hclk);
                        #(HCLK_PERIOD * (real'(offset % 2) + real'(random.range(0, 99)) / 100.0) / 2.0);
                        pulse_core_reset(core_reset_length());
                    end
                join
                wait_core_out_of_reset();
                wait_answered(40000.0);
            end

            // The second write waits behind the first, so a core reset lands in
            // its wait states at some offset of the sweep.
            note("ahb: configuration write across a core reset");
            write_errors = 0;
            for (int offset = 0; offset < 16; offset++) begin
                wait_quiet();
                fork
                    begin
                        ahb_lock();
                        ahb_requests.push_back(ahb_request(1, REG_SEGMENT_PAGES, 32'h0000_0003, 3'b010));
                        ahb_requests.push_back(ahb_request(1, REG_SEGMENT_PAGES, 32'h0000_0007, 3'b010));
                        ahb_run(0);
                        ahb_busy = 0;
                        if (ahb_results.size() > 1 && ahb_results[1].error && ahb_results[1].waits > 0)
                            write_errors++;
                    end
                    begin
                        repeat (offset / 2 + 1) @(posedge hclk);
                        #(HCLK_PERIOD * real'(offset % 2) / 2.0);
                        pulse_core_reset(core_reset_length());
                    end
                join
                wait_core_out_of_reset();
                expect_register(REG_SEGMENT_PAGES, 32'h0000_FFFF);
            end
            if (write_errors == 0)
                fail("no configuration write in its wait states ended with ERROR at a core reset");

            note("ahb: transfers in the first cycle after hresetn");
            set_segment_pages(0);
            set_seed(32'h1357_9BDF);
            wait_config_taken();
            assert_ahb_reset();
            release_ahb_reset(ahb_reset_cycles());
            ahb_lock();
            ahb_requests.push_back(ahb_request(1, REG_SEGMENT_PAGES, 32'h0000_0002, 3'b010));
            ahb_requests.push_back(ahb_request(0, REG_SEGMENT_PAGES, '0, 3'b010));
            ahb_requests.push_back(ahb_request(0, REG_STATUS, '0, 3'b010));
            ahb_run(1);
            ahb_busy = 0;
            if (ahb_results[0].error || ahb_results[1].error)
                fail($sformatf("transfers in the first cycles after hresetn: write %s, read %s",
                               ahb_results[0].error ? "ERROR" : "OKAY", ahb_results[1].error ? "ERROR" : "OKAY"));
            if (ahb_results[1].data !== 32'h0000_0002)
                fail($sformatf("SEGMENT_PAGES written in the first cycle after hresetn reads %h",
                               ahb_results[1].data));
            if (!ahb_results[2].data[1])
                fail("seed delivered before hresetn no longer pending in STATUS");
            if (!ahb_results[0].error) begin
                model.register_segment_pages = 2;
                wait_config_taken();
                model.segment_pages_core = 2;
            end
            expect_register(REG_SEED, '0);
            send_random(3 * 512 + 40);
            wait_answered(40000.0);

            note("ahb: hresetn in traffic keeps the core configuration");
            rollover();
            set_segment_pages(0);
            send_random(1600);
            #(400.0);
            assert_ahb_reset();
            release_ahb_reset(ahb_reset_cycles());
            expect_register(REG_SEGMENT_PAGES, 32'h0000_FFFF);
            expect_register(REG_SEED, '0);
            wait_answered(40000.0);

            note("ahb: SEED write after hresetn alone");
            ahb_reset_then_write(0);
            note("ahb: ROLLOVER after hresetn alone");
            ahb_reset_then_write(1);
            set_segment_pages(65535);
        endtask

        // =====================================================================
        // Reset runs
        // =====================================================================

        // Waits for the next descriptor to be accepted, so that a reset can be
        // placed at a chosen offset from a transfer between clocks.
        task wait_acceptance();
            longint previous_total;

            previous_total = accepted_total;
            while (accepted_total == previous_total && (send_queue.size() > 0 || desc_valid))
                @(posedge clk_line);
        endtask

        // Offset of sweep step `step`: one clock cycle of the crossing per step,
        // plus a random phase within it.
        function real sweep_offset(input int step, input real period);
            return real'(step) * period + real'(random.range(0, 999)) / 1000.0 * period;
        endfunction

        task random_traffic_settings();
            traffic_settings(random.range(60, 100), random.range(60, 100), random.range(60, 100));
        endtask

        // Review findings 8, 14 and 15.
        task run_reset_core();
            real length;

            make_pool(3000);
            set_segment_pages(1);
            for (int step = 0; step < 28; step++) begin
                random_traffic_settings();
                send_random(random.range(100, 500));
                #(real'(random.range(100, 800)));
                wait_acceptance();
                #(sweep_offset(step, core_period));
                length = step % 4 == 3 ? core_reset_length() + real'(random.range(1, 200)) : core_reset_length();
                pulse_core_reset(length);

                // first accesses: the offered descriptor and a counter read
                @(posedge hclk);
                read_counter_near_reset(REG_DESCRIPTORS, 0, 0, "in the first cycle after the core reset");
                if (step % 7 == 0) begin
                    wait_core_out_of_reset();
                    expect_register(REG_SEGMENT_PAGES, 32'h0000_FFFF);
                    set_segment_pages(1);
                end
                wait_answered(40000.0);
            end
            traffic_settings(100, 100, 100);
            send_random(600);
            wait_answered(40000.0);
        endtask

        // Review findings 8, 13 and 15.
        task run_reset_line();
            real length;

            make_pool(3000);
            set_segment_pages(1);
            for (int step = 0; step < 32; step++) begin
                random_traffic_settings();
                send_random(random.range(100, 500));
                #(real'(random.range(100, 800)));
                wait_acceptance();
                #(sweep_offset(step, LINE_PERIOD));
                length = step % 4 == 3 ? line_reset_length() + real'(random.range(1, 200)) : line_reset_length();
                pulse_line_reset(length);
                settle_line_reset();
            end
            traffic_settings(100, 100, 100);
            send_random(600);
            wait_answered(40000.0);
        endtask

        // hresetn during a ROLLOVER transfer: delivered or lost, told by SEGMENTS
        task ahb_reset_during_rollover(input int step);
            logic [31:0] segments;

            wait_quiet();
            fork
                begin
                    ahb_result_t result;

                    ahb_access(1, REG_CONTROL, 32'h1, 3'b010, result);
                end
                begin
                    repeat (step) @(posedge hclk);
                    #(HOLD);
                    drive_hresetn = 1'b0;
                    model.register_seed          = '0;
                    model.register_segment_pages = 32'h0000_FFFF;
                    release_ahb_reset(ahb_reset_cycles());
                end
            join
            #(3000.0);
            read_register(REG_SEGMENTS, segments);
            if (longint'(segments) == model.count_segments + 1)
                model.segment_end();
            else if (longint'(segments) != model.count_segments)
                fail($sformatf("SEGMENTS %0d after a ROLLOVER cut by hresetn, model %0d", segments,
                               model.count_segments));
            wait_egress_drained(40000.0);
        endtask

        // Review findings 8 and 15.
        task run_reset_all();
            ahb_result_t result;

            make_pool(3000);

            note("reset_all: hresetn during counter reads");
            set_segment_pages(0);
            for (int step = 0; step < 10; step++) begin
                random_traffic_settings();
                send_random(random.range(100, 300));
                #(real'(random.range(50, 300)));
                fork
                    begin
                        ahb_access(0, REG_DESCRIPTORS, '0, 3'b010, result);
                    end
                    begin
                        repeat (step) @(posedge hclk);
                        #(HOLD);
                        drive_hresetn = 1'b0;
                        model.register_seed          = '0;
                        model.register_segment_pages = 32'h0000_FFFF;
                        release_ahb_reset(ahb_reset_cycles());
                    end
                join
                ahb_lock();
                ahb_requests.push_back(ahb_request(1, REG_CONTROL, '0, 3'b010));
                ahb_requests.push_back(ahb_request(0, REG_ID, '0, 3'b010));
                ahb_run(1);
                ahb_busy = 0;
                if (ahb_results[0].error || ahb_results[1].error || ahb_results[1].data !== ID_VALUE)
                    fail("first transfers after hresetn");
                check_counter_in_traffic(REG_DESCRIPTORS);
                wait_answered(40000.0);
            end

            note("reset_all: hresetn during ROLLOVER transfers");
            traffic_settings(100, 100, 100);
            for (int step = 0; step < 8; step++) begin
                send_random(random.range(10, 200));
                ahb_reset_during_rollover(step);
            end

            note("reset_all: all three resets together");
            for (int step = 0; step < 14; step++) begin
                random_traffic_settings();
                send_random(random.range(100, 400));
                #(real'(random.range(100, 600)));
                wait_acceptance();
                #(sweep_offset(step, LINE_PERIOD));
                fork
                    begin
                        #(real'(random.range(0, 3000)) / 1000.0);
                        pulse_core_reset(core_reset_length());
                    end
                    begin
                        #(real'(random.range(0, 3000)) / 1000.0);
                        pulse_line_reset(line_reset_length());
                    end
                    begin
                        assert_ahb_reset();
                        release_ahb_reset(ahb_reset_cycles());
                    end
                join
                expect_register(REG_ID, ID_VALUE);
                wait_answered(40000.0);
                wait_quiet();
            end
            traffic_settings(100, 100, 100);
            set_segment_pages(65535);
        endtask

        // =====================================================================
        // Run: review
        // =====================================================================

        // The directed descriptors wait in the FIFO behind a segment end that
        // the stalled egress holds open, so that the core then reads them in
        // consecutive cycles.
        task back_to_back(input logic [31:0] flows [$]);
            wait_quiet();
            send(pool_flow());
            wait_answered(40000.0);

            egress_ready_stall = 1;
            write_register(REG_CONTROL, 32'h1);
            wait_config_taken();
            model.segment_end();

            foreach (flows[k])
                send(flows[k]);
            wait_sent(40000.0);
            #(100.0);
            egress_ready_stall = 0;

            wait_answered(40000.0);
            wait_segments_done(40000.0);
            wait_egress_drained(40000.0);
            model.check_segment_order();
        endtask

        int filler_count = 0;

        function logic [31:0] filler_flow(input int slot);
            filler_count++;
            return flow_at(1 + slot % 3, 128 + filler_count % 128, int'(random.next32()));
        endfunction

        // Each slot is one read cycle with its bank and set, and bank -1
        // stands for a filler. Tag patterns give hits, fills and evictions.
        task bucket_case(input string name, input int banks [$], input int sets [$]);
            int          patterns [5][8];
            int          pick;
            logic [31:0] flows [$];
            logic [21:0] base;

            patterns = '{'{0, 0, 0, 0, 0, 0, 0, 0},
                         '{0, 1, 2, 0, 1, 2, 0, 1},
                         '{0, 1, 0, 2, 0, 1, 0, 2},
                         '{0, 0, 1, 2, 2, 1, 0, 0},
                         '{0, 1, 2, 3, 0, 1, 2, 3}};

            note($sformatf("review: %s", name));
            random_offsets = 1;
            for (int pattern = 0; pattern < 5; pattern++) begin
                base = 22'(random.next32() & 32'h3F_FFF0);
                flows.delete();
                pick = 0;
                foreach (banks[k]) begin
                    if (banks[k] < 0) begin
                        flows.push_back(filler_flow(k));
                    end else begin
                        flows.push_back(flow_at(banks[k], sets[k], int'(base) + patterns[pattern][pick]));
                        pick++;
                    end
                end
                back_to_back(flows);
            end
            random_offsets = 0;
        endtask

        task run_review();
            longint base;
            longint first_beats;
            longint evict_beats;

            make_pool(300);
            send_random(600);
            wait_answered(40000.0);

            // Bucket (0,0) read in cycles 1, 2, 3 and 7
            bucket_case("bucket (0,0) at cycles 1, 2, 3 and 7",
                        '{0, 0, 0, -1, -1, -1, 0}, '{0, 0, 0, 0, 0, 0, 0});

            // The write-back of cycle 1 meets the read of cycle 4 in bank 0
            bucket_case("buckets (0,0), (1,0), (0,0) at cycles 1, 2 and 4",
                        '{0, 1, -1, 0}, '{0, 0, 0, 0});

            bucket_case("buckets (0,0), (0,1), (0,0), (0,0) at cycles 1, 2, 4 and 8",
                        '{0, 0, -1, 0, -1, -1, -1, 0}, '{0, 1, 0, 0, 0, 0, 0, 0});

            // Page B fills and the FIFO read stops while page A is stalled
            // in its drain. Hits only, so that no eviction record waits.
            note("review: leaf page B fills while page A drains stalled");
            rollover();
            base        = model.count_descriptors;
            first_beats = beats_taken[0];
            for (int k = 0; k < 2 * 512 + 80; k++)
                send(flow_hitting());
            while (beats_taken[0] < first_beats + 100)
                @(posedge clk_core);
            egress_ready_stall = 1;
            #(1500.0);
            if (desc_ready)
                fail("desc_ready high with both leaf pages full and the egress stalled");
            expect_register(REG_DESCRIPTORS, 32'(base + 1024));
            #(200.0);
            expect_register(REG_DESCRIPTORS, 32'(base + 1024));
            egress_ready_stall = 0;
            wait_answered(40000.0);
            rollover();
            model.check_segment_order();

            // Page-count ends in traffic with eviction records streaming, so
            // that the level-2 TLAST must wait for the last eviction beat.
            note("review: level-2 TLAST after eviction beats at page-count ends");
            set_segment_pages(0);
            make_pool(2400);
            send_random(4 * 512 + 37);
            wait_answered(40000.0);
            rollover();
            set_segment_pages(65535);
            model.check_segment_order();
            make_pool(300);

            // A stalled leaf page fills the egress output first, so that the
            // eviction queue keeps its records. It has 16 slots and withdraws
            // room below 15, so 15 evicting inserts start. The inserts come
            // one at a time, with at most one reservation open.
            note("review: eviction queue fills with the egress stalled");
            wait_quiet();
            egress_ready_stall = 1;
            for (int k = 0; k < 512; k++)
                send(flow_hitting());
            wait_answered(40000.0);
            base = model.count_descriptors;
            begin
                bit          used [TABLE_BANKS][TABLE_SETS];
                logic [31:0] inserted;

                source_percent = 10;
                for (int k = 0; k < 40; k++)
                    send(flow_evicting(used));
                #(2500.0);
                read_register(REG_DESCRIPTORS, inserted);
                if (longint'(inserted) - base != 15)
                    fail($sformatf("%0d evicting inserts with the egress stalled, expected 15",
                                   longint'(inserted) - base));
            end
            source_percent     = 100;
            egress_ready_stall = 0;
            wait_answered(40000.0);

            // One and two eviction records are held back until the close
            for (int count = 1; count <= 2; count++) begin
                note($sformatf("review: segment with %0d eviction record%s", count, count > 1 ? "s" : ""));
                rollover();
                evict_beats = beats_taken[3];
                for (int k = 0; k < 5; k++)
                    send(flow_hitting());
                evicting_inserts(count);
                #(500.0);
                if (beats_taken[3] != evict_beats)
                    fail($sformatf("%0d eviction beats left before the segment end", beats_taken[3] - evict_beats));
                rollover();
                if (beats_taken[3] != evict_beats + 1)
                    fail($sformatf("%0d eviction beats for %0d records", beats_taken[3] - evict_beats, count));
                model.check_segment_order();
            end

            // Seed flush behind one and two held records
            for (int count = 1; count <= 2; count++) begin
                note($sformatf("review: seed flush behind %0d held record%s", count, count > 1 ? "s" : ""));
                rollover();
                evicting_inserts(count);
                seed_change_by_rollover(random.next32());
                model.check_segment_order();
                send_random(200);
                wait_answered(40000.0);
            end
        endtask

        // =====================================================================
        // Run selection and closing checks
        // =====================================================================

        task closing_checks();
            traffic_settings(100, 100, 100);
            resp_ready_stall   = 0;
            egress_ready_stall = 0;
            settle_line_reset();
            rollover();
            wait_quiet();
            check_counters();
            model.check_segment_order();
            if (model.pending_descriptors.size() > 0)
                fail($sformatf("%0d descriptors never answered", model.pending_descriptors.size()));
            for (int tdest = 0; tdest < 4; tdest++) begin
                if (model.observed_beats[tdest].size() > 0)
                    fail($sformatf("%0d beats on tdest %0d match no entry", model.observed_beats[tdest].size(),
                                   tdest));
                if (model.expected_beats[tdest].size() > 0)
                    fail($sformatf("%0d beats on tdest %0d never came", model.expected_beats[tdest].size(), tdest));
            end
            if (model.vector_queue.size() > 0)
                fail($sformatf("%0d vector inserts never checked", model.vector_queue.size()));
        endtask

    endclass

    test_steps steps = new();

    initial begin
        wait (options_ready);
        next_timestamp = 56'(random.next64());
        next_offset    = 40'(random.next64());
        note($sformatf("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period));
        steps.power_up();

        case (test_name)
            "workload":     steps.run_workload();
            "repeat":       steps.run_repeat();
            "single_bank":  steps.run_single_bank();
            "evict":        steps.run_evict();
            "backpressure": steps.run_backpressure();
            "rollover":     steps.run_rollover();
            "seed":         steps.run_seed();
            "ahb":          steps.run_ahb();
            "reset_core":   steps.run_reset_core();
            "reset_line":   steps.run_reset_line();
            "reset_all":    steps.run_reset_all();
            "review":       steps.run_review();
            default:        fail($sformatf("unknown run %s", test_name));
        endcase
        steps.closing_checks();

        note($sformatf("%0d responses and %0d beats checked", model.responses_checked, model.beats_checked));
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures", failures);
        $finish;
    end

    // =========================================================================
    // Watchdog
    // =========================================================================

    initial begin
        wait (options_ready);
        #(1000000.0);
        $display("BENCH FAIL watchdog: run %s still going at 1 ms", test_name);
        $finish;
    end

endmodule
