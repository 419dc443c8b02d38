// Receiver unit test
`timescale 1ns / 1ps

module smp_rx_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [23:0] smp_data = '0;
    logic        smp_valid = 1'b0;
    logic        smp_line = 1'b0;
    logic        smp_frame = 1'b0;
    logic        pair_valid;
    logic [1:0]  pair_index;
    logic [23:0] pair_data;
    logic [10:0] pair_x;
    logic [11:0] pair_y;
    logic        pair_line_start;
    logic        pair_frame_start;
    logic        marker_error;
    logic [15:0] frame_count;

    smp_rx dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .smp_data         (smp_data),
        .smp_valid        (smp_valid),
        .smp_line         (smp_line),
        .smp_frame        (smp_frame),
        .pair_valid       (pair_valid),
        .pair_index       (pair_index),
        .pair_data        (pair_data),
        .pair_x           (pair_x),
        .pair_y           (pair_y),
        .pair_line_start  (pair_line_start),
        .pair_frame_start (pair_frame_start),
        .marker_error     (marker_error),
        .frame_count      (frame_count)
    );

    always #5 clk = ~clk;

    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // reference model of the receiver, from the interface's sample bus rules
    typedef struct {
        logic [1:0]  index;
        logic [23:0] data;
        logic [10:0] x;
        logic [11:0] y;
        bit          y_free;
        logic        line_start;
        logic        frame_start;
        longint      due;
    } pair_t;

    pair_t  expected [$];
    longint error_due [$];
    bit     model_synced = 0;
    bit     model_dropping = 0;
    bit     model_pending = 0;
    int     model_phase = 0;
    int     model_x = 0;
    int     model_y = 0;
    int     model_frames = 0;

    function automatic void model_reset();
        model_synced = 0;
        model_dropping = 0;
        model_pending = 0;
        model_phase = 0;
        model_x = 0;
        model_y = 0;
        model_frames = 0;
        expected.delete();
        error_due.delete();
    endfunction

    function automatic void model_emit(input logic [23:0] data, input bit line_start,
                                       input bit frame_start, input longint due,
                                       input bit y_free = 0);
        pair_t p;
        p.index = 2'(model_phase);
        p.data = data;
        p.x = 11'(model_x);
        p.y = 12'(model_y);
        p.y_free = y_free;
        p.line_start = line_start;
        p.frame_start = frame_start;
        p.due = due;
        expected.push_back(p);
    endfunction

    function automatic void model_cycle(input bit valid, input bit line, input bit frame,
                                        input logic [23:0] data, input longint due);
        if (!valid) begin
            return;
        end
        if (line && (model_synced || frame)) begin
            if (model_synced && model_phase != 0) begin
                error_due.push_back(due);
            end
            model_synced = 1;
            if (frame) begin
                model_frames++;
            end

            // A frame marker's line is numbered on from the open frame until its pixel is
            // kept, which restarts y at 0. Calibration takes y from pair 2 alone, so pairs 0
            // and 1 of the marker's pixel are not held to a line number.
            model_y = (model_y + 1) % 4096;
            model_pending = frame;
            model_x = 0;
            model_phase = 0;
            model_dropping = 0;
            model_emit(data, 1, frame, due, frame);
            model_phase = 1;
        end else if (!model_synced || line) begin
            return;
        end else if (frame) begin
            error_due.push_back(due);
            model_phase = 0;
            model_dropping = 1;
            model_pending = 0;
        end else if (model_dropping) begin
            return;
        end else if (model_x == 2048) begin
            error_due.push_back(due);
            model_dropping = 1;
        end else begin
            if (model_pending && model_phase == 2) begin
                model_y = 0;
                model_pending = 0;
            end
            model_emit(data, 0, 0, due, model_pending);
            if (model_phase == 2) begin
                model_phase = 0;
                model_x++;
            end else begin
                model_phase++;
            end
        end
    endfunction

    // check the pairs and errors as they leave
    int errors = 0;
    int pairs_checked = 0;
    int errors_checked = 0;
    bit collect = 0;
    int pixel_y [$];

    always @(posedge clk) begin
        pair_t p;
        if (rst_n && pair_valid) begin
            if (expected.size() == 0) begin
                $display("ERROR: unexpected pair at cycle %0d", cycle);
                errors++;
            end else begin
                p = expected.pop_front();
                if (pair_index != p.index || pair_data != p.data || pair_x != p.x ||
                    (pair_y != p.y && !p.y_free) || pair_line_start != p.line_start ||
                    pair_frame_start != p.frame_start || cycle != p.due) begin
                    $display("ERROR: cycle %0d pair %0d x=%0d y=%0d ls=%b fs=%b, want %0d x=%0d y=%0d ls=%b fs=%b at %0d",
                             cycle, pair_index, pair_x, pair_y, pair_line_start,
                             pair_frame_start, p.index, p.x, p.y, p.line_start,
                             p.frame_start, p.due);
                    errors++;
                end
                pairs_checked++;
            end
            if (collect && pair_index == 2'd2) begin
                pixel_y.push_back(int'(pair_y));
            end
        end
        if (rst_n && marker_error) begin
            if (error_due.size() == 0 || error_due[0] != cycle) begin
                $display("ERROR: unexpected marker error at cycle %0d", cycle);
                errors++;
            end else begin
                void'(error_due.pop_front());
                errors_checked++;
            end
        end
    end

    // drive one bus cycle and feed the model
    task automatic bus(input bit valid, input bit line, input bit frame);
        @(negedge clk);
        smp_valid = valid;
        smp_line = line;
        smp_frame = frame;
        smp_data = 24'($urandom);
        model_cycle(valid, line, frame, smp_data, cycle + 2);
    endtask

    task automatic gap();
        // markers on an invalid cycle are ignored
        while ($urandom_range(0, 5) == 0) begin
            bus(0, 1'($urandom), 1'($urandom));
        end
    endtask

    // one line of the given number of pixels, with random faults
    task automatic send_line(input int pixels, input bit frame, input bit faults);
        for (int p = 0; p < pixels; p++) begin
            for (int pair = 0; pair < 3; pair++) begin
                gap();
                if (faults && $urandom_range(0, 200) == 0) begin
                    bus(1, 1, 0);
                end else if (faults && $urandom_range(0, 300) == 0) begin
                    bus(1, 0, 1);
                end else begin
                    bus(1, (p == 0 && pair == 0), (p == 0 && pair == 0 && frame));
                end
            end
        end
        if (faults && $urandom_range(0, 8) == 0) begin
            bus(1, 0, 0);
        end
    endtask

    initial begin
        $display("smp_rx_tb: start");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // bus traffic before the first frame marker is ignored
        send_line(3, 0, 0);
        bus(1, 0, 1);
        send_line(2, 0, 0);
        if (pairs_checked != 0 || expected.size() != 0) begin
            $display("ERROR: pairs before the first frame marker");
            errors++;
        end
        $display("  waits for the frame marker");

        // clean frames
        for (int frame = 0; frame < 3; frame++) begin
            for (int line = 0; line < 5; line++) begin
                send_line($urandom_range(1, 12), line == 0, 0);
            end
        end
        $display("  clean frames: %0d pairs", pairs_checked);

        // frames with marker faults
        for (int frame = 0; frame < 20; frame++) begin
            for (int line = 0; line < 8; line++) begin
                send_line($urandom_range(1, 40), line == 0, 1);
            end
        end
        $display("  faulty frames: %0d pairs, %0d marker errors", pairs_checked,
                 errors_checked);

        // a full line, then one pixel too many
        send_line(2048, 0, 0);
        send_line(2049, 0, 0);
        send_line(4, 0, 0);
        $display("  full and overlong lines: %0d marker errors", errors_checked);

        // lines beyond 4,095 wrap the line number
        send_line(1, 1, 0);
        for (int line = 0; line < 4097; line++) begin
            send_line(1, 0, 0);
        end
        $display("  4,098 lines in a frame");

        // line numbers around frame markers whose pixel is dropped, two pixels a line
        repeat (3) bus(0, 0, 0);
        collect = 1;
        send_line(2, 1, 0);
        send_line(2, 0, 0);
        send_line(2, 0, 0);

        // cut by a line marker on pair 1, then on pair 2
        bus(1, 1, 1);
        send_line(2, 0, 0);
        send_line(2, 0, 0);
        bus(1, 1, 1);
        bus(1, 0, 0);
        send_line(2, 0, 0);
        send_line(2, 0, 0);

        // cut by a lone smp_frame on pair 1, then on pair 2
        bus(1, 1, 1);
        bus(1, 0, 1);
        bus(1, 0, 0);
        send_line(2, 0, 0);
        bus(1, 1, 1);
        bus(1, 0, 0);
        bus(1, 0, 1);
        send_line(2, 0, 0);

        // pair 1 not sent, then a line marker
        bus(1, 1, 1);
        bus(0, 0, 0);
        send_line(2, 0, 0);

        // two frame markers cut in a row, the second by a line marker on pair 1
        bus(1, 1, 1);
        bus(1, 1, 1);
        send_line(2, 0, 0);

        // cut by a frame marker whose pixel is kept
        bus(1, 1, 1);
        send_line(2, 1, 0);
        send_line(2, 0, 0);
        send_line(2, 0, 0);
        repeat (3) bus(0, 0, 0);
        collect = 0;

        // check y of every pixel, marker pixels included
        begin
            int want [28] = '{0, 0, 1, 1, 2, 2, 4, 4, 5, 5, 7, 7, 8, 8, 10, 10, 12, 12, 14, 14,
                              17, 17, 0, 0, 1, 1, 2, 2};
            if (pixel_y.size() != 28) begin
                $display("ERROR: %0d pixels around cut frame markers, want 28", pixel_y.size());
                errors++;
            end else begin
                for (int pixel = 0; pixel < 28; pixel++) begin
                    if (pixel_y[pixel] != want[pixel]) begin
                        $display("ERROR: pixel %0d around cut frame markers on line %0d, want %0d",
                                 pixel, pixel_y[pixel], want[pixel]);
                        errors++;
                    end
                end
            end
        end
        $display("  lines after cut frame markers: %0d pixels", pixel_y.size());

        // reset in mid-line, then the bus is ignored until a frame marker
        send_line(3, 0, 0);
        bus(1, 0, 0);
        @(negedge clk);
        rst_n = 1'b0;
        smp_valid = 1'b0;
        model_reset();
        @(negedge clk);
        rst_n = 1'b1;
        send_line(3, 0, 0);
        bus(1, 0, 0);
        send_line(2, 1, 0);
        send_line(2, 0, 0);
        if (frame_count != 16'(model_frames)) begin
            $display("ERROR: frame_count %0d after reset, want %0d", frame_count, model_frames);
            errors++;
        end
        $display("  reset in mid-line");

        // a frame marker in the first cycle after reset
        @(negedge clk);
        rst_n = 1'b0;
        smp_valid = 1'b0;
        model_reset();
        @(negedge clk);
        rst_n = 1'b1;
        send_line(2, 1, 0);
        bus(0, 0, 0);
        bus(0, 0, 0);
        bus(0, 0, 0);
        $display("  frame marker right after reset");

        if (expected.size() != 0 || error_due.size() != 0) begin
            $display("ERROR: %0d pairs and %0d errors never came", expected.size(),
                     error_due.size());
            errors++;
        end
        if (frame_count != 16'(model_frames)) begin
            $display("ERROR: frame_count %0d, want %0d", frame_count, model_frames);
            errors++;
        end
        if (errors_checked < 10) begin
            $display("ERROR: only %0d marker errors exercised", errors_checked);
            errors++;
        end
        $display("smp_rx_tb: %0d pairs and %0d marker errors checked", pairs_checked,
                 errors_checked);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #10ms;
        $display("ERROR: watchdog");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
