// Unit testbench of dpe_cost against a model of the cost arithmetic
`timescale 1ns/1ps

module dpe_cost_tb;

    localparam int LANES       = 8;
    localparam int SAD_MAXIMUM = 6375;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic               rst_n = 1'b0;
    logic               px_valid = 1'b0;
    logic               px_last = 1'b0;
    logic [LANES-1:0]   px_mask = '0;
    logic [LANES-1:0]   px_inside = '0;
    logic [LANES*8-1:0] px_pixel = '0;
    logic               px_buffer = 1'b0;
    logic [1:0]         px_view = '0;
    logic [4:0]         px_row = '0;
    logic [1:0]         px_group = '0;
    logic [7:0]         px_plane = '0;
    logic               px_first_plane = 1'b0;
    logic               px_last_plane = 1'b0;
    logic               ref_wr_valid = 1'b0;
    logic [7:0]         ref_wr_addr = '0;
    logic [63:0]        ref_wr_data = '0;
    wire                ref_wr_ready;
    wire                cs_valid;
    wire [4:0]          cs_row;
    wire [1:0]          cs_group;
    wire [7:0]          cs_plane;
    wire                cs_first_plane;
    wire                cs_last_plane;
    wire [LANES*14-1:0] cs_cost;

    dpe_cost #(.LANES(LANES)) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .px_valid       (px_valid),
        .px_last        (px_last),
        .px_mask        (px_mask),
        .px_inside      (px_inside),
        .px_pixel       (px_pixel),
        .px_buffer      (px_buffer),
        .px_view        (px_view),
        .px_row         (px_row),
        .px_group       (px_group),
        .px_plane       (px_plane),
        .px_first_plane (px_first_plane),
        .px_last_plane  (px_last_plane),
        .ref_wr_valid   (ref_wr_valid),
        .ref_wr_addr    (ref_wr_addr),
        .ref_wr_data    (ref_wr_data),
        .ref_wr_ready   (ref_wr_ready),
        .cs_valid       (cs_valid),
        .cs_row         (cs_row),
        .cs_group       (cs_group),
        .cs_plane       (cs_plane),
        .cs_first_plane (cs_first_plane),
        .cs_last_plane  (cs_last_plane),
        .cs_cost        (cs_cost)
    );

    // model state
    int reference_image [2][32][32];
    int warped [4][32][32];
    bit footprint_inside [4][32][32];

    typedef struct packed {
        logic [4:0]         row;
        logic [1:0]         group;
        logic [7:0]         plane;
        logic               first_plane;
        logic               last_plane;
        logic [LANES*14-1:0] cost;
    } result_t;

    typedef struct packed {
        logic [7:0]  address;
        logic [63:0] data;
    } write_t;

    result_t expected [$];
    write_t  ingest [$];

    int errors = 0;
    int results = 0;
    int results_due = 0;
    int costs_two_outside = 0;
    int costs_one_outside = 0;
    int cycle = 0;
    int last_result_cycle = -100;
    int reference_writes = 0;
    int reference_stalls = 0;
    int extra_slots = 0;
    int single_slot_first_views = 0;
    logic [4+2+8+2+LANES*14-1:0] held_bundle;
    bit held_known = 0;
    bit gather_open = 0;

    // cost model
    function automatic int view_sad(int buffer, int view, int cx, int cy);
        int total = 0;
        for (int y = cy - 2; y <= cy + 2; y++) begin
            for (int x = cx - 2; x <= cx + 2; x++) begin
                if (!footprint_inside[view][y][x])
                    return SAD_MAXIMUM;
                total += (reference_image[buffer][y][x] > warped[view][y][x]) ?
                         reference_image[buffer][y][x] - warped[view][y][x] :
                         warped[view][y][x] - reference_image[buffer][y][x];
            end
        end
        return total;
    endfunction

    function automatic int pixel_cost(int buffer, int cx, int cy);
        int sads [4];
        int low;
        int second;
        for (int v = 0; v < 4; v++)
            sads[v] = view_sad(buffer, v, cx, cy);
        sads.sort();
        low = sads[0];
        second = sads[1];
        return low + second;
    endfunction

    task automatic expect_plane(int buffer, int plane, bit first_plane, bit last_plane);
        result_t item;
        for (int y = 4; y < 32; y++) begin
            for (int g = 0; g < 4; g++) begin
                item.row = y;
                item.group = g;
                item.plane = plane;
                item.first_plane = first_plane;
                item.last_plane = last_plane;
                item.cost = '0;
                for (int n = 0; n < LANES; n++) begin
                    int cx = 8 * g - 2 + n;
                    if (cx >= 2) begin
                        item.cost[n*14 +: 14] = pixel_cost(buffer, cx, y - 2);
                        if (item.cost[n*14 +: 14] == 2 * SAD_MAXIMUM)
                            costs_two_outside++;
                        else if (item.cost[n*14 +: 14] >= SAD_MAXIMUM)
                            costs_one_outside++;
                    end
                end
                expected.push_back(item);
                results_due++;
            end
        end
    endtask

    // output check, once per cycle before the inputs change
    task automatic check_outputs();
        logic [4+2+8+2+LANES*14-1:0] bundle;
        bundle = {cs_row, cs_group, cs_plane, cs_first_plane, cs_last_plane, cs_cost};
        if (!rst_n) begin
            held_known = 0;
            return;
        end
        if (cs_valid) begin
            result_t item;
            if (cycle - last_result_cycle < 4) begin
                $display("ERROR cycle %0d: cs_valid %0d cycles after the previous one", cycle, cycle - last_result_cycle);
                errors++;
            end
            last_result_cycle = cycle;
            held_bundle = bundle;
            held_known = 1;
            if (expected.size() == 0) begin
                $display("ERROR cycle %0d: unexpected cs_valid row %0d group %0d", cycle, cs_row, cs_group);
                errors++;
                return;
            end
            item = expected.pop_front();
            results++;
            if (cs_row != item.row || cs_group != item.group || cs_plane != item.plane ||
                cs_first_plane != item.first_plane || cs_last_plane != item.last_plane) begin
                $display("ERROR cycle %0d: tags row %0d group %0d plane %0d first %0d last %0d, expected %0d %0d %0d %0d %0d",
                         cycle, cs_row, cs_group, cs_plane, cs_first_plane, cs_last_plane,
                         item.row, item.group, item.plane, item.first_plane, item.last_plane);
                errors++;
            end
            for (int n = 0; n < LANES; n++) begin
                if (8 * int'(item.group) - 2 + n >= 2 && cs_cost[n*14 +: 14] != item.cost[n*14 +: 14]) begin
                    $display("ERROR cycle %0d: row %0d group %0d plane %0d entry %0d cost %0d, expected %0d",
                             cycle, item.row, item.group, item.plane, n, cs_cost[n*14 +: 14], item.cost[n*14 +: 14]);
                    errors++;
                end
            end
        end else if (held_known && bundle != held_bundle) begin
            $display("ERROR cycle %0d: cs bundle changed without cs_valid", cycle);
            errors++;
        end
    endtask

    // one clock cycle with the given slot
    task automatic step(bit valid, bit last, logic [7:0] mask, logic [7:0] lanes_inside, logic [63:0] pixel,
                        bit buffer, int view, int row, int group, int plane, bit first_plane, bit last_plane);
        @(negedge clk);
        cycle++;
        check_outputs();
        px_valid = valid;
        px_last = last;
        px_mask = mask;
        px_inside = lanes_inside;
        px_pixel = pixel;
        px_buffer = buffer;
        px_view = view;
        px_row = row;
        px_group = group;
        px_plane = plane;
        px_first_plane = first_plane;
        px_last_plane = last_plane;
        if (ingest.size() != 0 && $urandom_range(99) < 60) begin
            ref_wr_valid = 1'b1;
            ref_wr_addr = ingest[0].address;
            ref_wr_data = ingest[0].data;
        end else begin
            ref_wr_valid = 1'b0;
            ref_wr_addr = $urandom;
            ref_wr_data = {$urandom, $urandom};
        end
        #0.1;
        // the reference word is read exactly once a group, at the first slot of view 0
        if (ref_wr_ready != !(valid && !gather_open && view == 0)) begin
            $display("ERROR cycle %0d: ref_wr_ready %0d with slot valid %0d view %0d", cycle, ref_wr_ready, valid, view);
            errors++;
        end
        if (valid)
            gather_open = !last;
        if (ref_wr_valid && ref_wr_ready) begin
            void'(ingest.pop_front());
            reference_writes++;
        end else if (ref_wr_valid) begin
            reference_stalls++;
        end
    endtask

    task automatic idle(int cycles);
        for (int i = 0; i < cycles; i++)
            step(0, $urandom, $urandom, $urandom, {$urandom, $urandom}, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom);
    endtask

    // new reference tile for one buffer, written through the ingest port
    task automatic load_reference(int buffer);
        for (int y = 0; y < 32; y++) begin
            for (int word = 0; word < 4; word++) begin
                write_t item;
                item.address = {buffer[0], y[4:0], word[1:0]};
                for (int n = 0; n < 8; n++) begin
                    reference_image[buffer][y][8 * word + n] = $urandom_range(255);
                    item.data[8*n +: 8] = reference_image[buffer][y][8 * word + n];
                end
                ingest.push_back(item);
            end
        end
    endtask

    // warped pixels and outside flags of one plane
    task automatic make_plane(int buffer, int style);
        for (int v = 0; v < 4; v++) begin
            int outside_mode = $urandom_range(9);
            int boundary = $urandom_range(31);
            for (int y = 0; y < 32; y++) begin
                bit row_outside = (outside_mode == 3) && ($urandom_range(7) == 0);
                for (int x = 0; x < 32; x++) begin
                    case (style)
                        0: warped[v][y][x] = $urandom_range(255);
                        1: warped[v][y][x] = reference_image[buffer][y][x] + $urandom_range(6) - 3;
                        default: warped[v][y][x] = (v == 1) ? warped[0][y][x] : reference_image[buffer][y][x] ^ $urandom_range(3);
                    endcase
                    if (warped[v][y][x] < 0)
                        warped[v][y][x] = 0;
                    if (warped[v][y][x] > 255)
                        warped[v][y][x] = 255;
                    case (outside_mode)
                        0, 1, 2: footprint_inside[v][y][x] = 1;
                        3: footprint_inside[v][y][x] = !row_outside;
                        4: footprint_inside[v][y][x] = x >= boundary;
                        5: footprint_inside[v][y][x] = y < boundary;
                        6: footprint_inside[v][y][x] = 0;
                        default: footprint_inside[v][y][x] = $urandom_range(39) != 0;
                    endcase
                end
            end
        end
    endtask

    // Sends one plane as the fetch would: one or more slots per
    // (row, group, view), each serving the lanes of one top line. Returns 0
    // when a reset was placed in the middle of a gather.
    task automatic send_plane(int buffer, int plane, bit first_plane, bit last_plane, bit cut);
        int cut_row = $urandom_range(6, 30);
        int cut_group = $urandom_range(3);
        for (int y = 0; y < 32; y++) begin
            for (int g = 0; g < 4; g++) begin
                for (int v = 0; v < 4; v++) begin
                    logic [7:0] lanes_inside;
                    int slot_of [8];
                    int slots;
                    int used [4];
                    int order [$];
                    bit cut_here = cut && y == cut_row && g == cut_group && v == 2;
                    for (int k = 0; k < 8; k++)
                        lanes_inside[k] = footprint_inside[v][y][8 * g + k];
                    case ($urandom_range(9))
                        0, 1: slots = 2;
                        2: slots = $urandom_range(3, 4);
                        default: slots = 1;
                    endcase
                    if (cut_here)
                        slots = 2;
                    used = '{0, 0, 0, 0};
                    for (int k = 0; k < 8; k++) begin
                        slot_of[k] = (k == 0 && cut_here) ? 0 : (k == 7 && cut_here) ? 1 : $urandom_range(slots - 1);
                        if (lanes_inside[k])
                            used[slot_of[k]] = 1;
                    end
                    if (cut_here)
                        lanes_inside = 8'hff;
                    for (int s = 0; s < slots; s++)
                        if (used[s] || cut_here)
                            order.push_back(s);
                    if (order.size() == 0)
                        order.push_back(0);
                    if (order.size() > 1)
                        extra_slots += order.size() - 1;
                    else if (v == 0)
                        single_slot_first_views++;
                    for (int i = 0; i < order.size(); i++) begin
                        logic [7:0]  mask;
                        logic [63:0] pixel;
                        int gap = $urandom_range(9);
                        gap = (gap < 6) ? 0 : (gap < 8) ? 1 : $urandom_range(2, 6);
                        if (gap != 0)
                            idle(gap);
                        pixel = {$urandom, $urandom};
                        for (int k = 0; k < 8; k++) begin
                            mask[k] = lanes_inside[k] && slot_of[k] == order[i];
                            if (mask[k])
                                pixel[8*k +: 8] = warped[v][y][8 * g + k];
                        end
                        step(1, i == order.size() - 1, mask, lanes_inside, pixel, buffer[0], v, y, g, plane, first_plane, last_plane);
                        if (cut_here) begin
                            // reset in the middle of a gather
                            @(negedge clk);
                            cycle++;
                            check_outputs();
                            px_valid = 0;
                            rst_n = 0;
                            gather_open = 0;
                            results_due -= expected.size();
                            expected.delete();
                            idle(4);
                            rst_n = 1;
                            return;
                        end
                    end
                end
            end
        end
    endtask

    int plane_counts [8] = '{1, 2, 5, 3, 2, 1, 4, 2};
    int tile_buffer;

    initial begin
        idle(4);
        rst_n = 1;
        idle(2);
        load_reference(0);
        while (ingest.size() != 0)
            idle(1);

        for (int tile = 0; tile < 8; tile++) begin
            int planes;
            planes = plane_counts[tile];
            tile_buffer = tile % 2;
            load_reference(1 - tile_buffer);
            for (int plane = 0; plane < planes; plane++) begin
                bit cut;
                cut = tile == 3 && plane == 1;
                make_plane(tile_buffer, (tile + plane) % 3);
                expect_plane(tile_buffer, plane, plane == 0, plane == planes - 1);
                send_plane(tile_buffer, plane, plane == 0, plane == planes - 1, cut);
                if (cut)
                    break;
            end
            while (ingest.size() != 0)
                idle(1);
            idle($urandom_range(0, 3));
        end
        idle(20);

        if (expected.size() != 0) begin
            $display("ERROR: %0d cost results never arrived", expected.size());
            errors++;
        end
        $display("cost results checked %0d, pixel costs with one view outside %0d, with two %0d, extra slots %0d, single-slot view 0 groups %0d, reference writes %0d, stalled %0d, cycles %0d",
                 results, costs_one_outside, costs_two_outside, extra_slots, single_slot_first_views, reference_writes, reference_stalls, cycle);
        if (errors == 0 && results == results_due && results > 0)
            $display("PASS dpe_cost_tb");
        else
            $display("FAIL dpe_cost_tb (%0d errors)", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL dpe_cost_tb (time-out)");
        $finish;
    end

endmodule
