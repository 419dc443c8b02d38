// Sample bus receiver
module smp_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] smp_data,
    input  logic        smp_valid,
    input  logic        smp_line,
    input  logic        smp_frame,
    output logic        pair_valid,
    output logic [1:0]  pair_index,
    output logic [23:0] pair_data,
    output logic [10:0] pair_x,
    output logic [11:0] pair_y,
    output logic        pair_line_start,
    output logic        pair_frame_start,
    output logic        marker_error,
    output logic [15:0] frame_count
);

    // port registers, first flops after the pads
    logic [23:0] port_data;
    logic        port_valid;
    logic        port_line;
    logic        port_frame;

    always_ff @(posedge clk) begin
        port_data <= smp_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_line  <= 1'b0;
            port_frame <= 1'b0;
        end else begin
            port_valid <= smp_valid;
            port_line  <= smp_line;
            port_frame <= smp_frame;
        end
    end

    // alignment state
    logic        synced;
    logic        dropping;
    logic [1:0]  phase;
    logic [11:0] x_count;
    logic [11:0] y_count;
    logic        frame_pending;

    // classify the registered bus cycle
    logic frame_marker;
    logic line_marker;
    logic lone_frame;
    logic sample;
    logic line_full;
    logic accept_line;
    logic accept_sample;
    logic pixel_end;

    assign frame_marker  = port_valid & port_frame & port_line;
    assign line_marker   = port_valid & port_line & synced;
    assign lone_frame    = port_valid & port_frame & ~port_line & synced;
    assign sample        = port_valid & ~port_line & ~port_frame & synced & ~dropping;
    assign line_full     = x_count[11];
    assign accept_line   = line_marker | frame_marker;
    assign accept_sample = sample & ~line_full;
    assign pixel_end     = accept_sample & (phase == 2'd2);

    // flag marker errors
    logic error_now;

    assign error_now = (line_marker & (phase != 2'd0)) | lone_frame | (sample & line_full);

    // advance the line number
    logic [11:0] y_next;
    logic        frame_kept;

    assign y_next     = y_count + 12'd1;
    assign frame_kept = pixel_end & frame_pending;

    // advance the alignment state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced      <= 1'b0;
            dropping    <= 1'b0;
            phase       <= 2'd0;
            x_count     <= 12'd0;
            y_count     <= 12'd0;
            frame_count <= 16'd0;
        end else begin
            if (frame_marker) begin
                synced      <= 1'b1;
                frame_count <= frame_count + 16'd1;
            end

            // Restart the line number only when the frame marker's pixel is kept. A marker
            // whose pixel is dropped starts no frame, so its line goes on in the frame before.
            if (accept_line) begin
                y_count <= y_next;
            end else if (frame_kept) begin
                y_count <= 12'd0;
            end

            if (accept_line) begin
                dropping <= 1'b0;
                phase    <= 2'd1;
                x_count  <= 12'd0;
            end else if (lone_frame | (sample & line_full)) begin
                dropping <= 1'b1;
                phase    <= 2'd0;
            end else if (pixel_end) begin
                phase   <= 2'd0;
                x_count <= x_count + 12'd1;
            end else if (accept_sample) begin
                phase <= phase + 2'd1;
            end
        end
    end

    // track the frame marker's pixel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_pending <= 1'b0;
        end else if (frame_marker) begin
            frame_pending <= 1'b1;
        end else if (accept_line | lone_frame | pixel_end) begin
            frame_pending <= 1'b0;
        end
    end

    // hand on the pair
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid       <= 1'b0;
            pair_line_start  <= 1'b0;
            pair_frame_start <= 1'b0;
            marker_error     <= 1'b0;
        end else begin
            pair_valid       <= accept_line | accept_sample;
            pair_line_start  <= accept_line;
            pair_frame_start <= frame_marker;
            marker_error     <= error_now;
        end
    end

    always_ff @(posedge clk) begin
        pair_data <= port_data;
    end

    always_ff @(posedge clk) begin
        if (accept_line) begin
            pair_index <= 2'd0;
            pair_x     <= 11'd0;
        end else begin
            pair_index <= phase;
            pair_x     <= x_count[10:0];
        end
    end

    always_ff @(posedge clk) begin
        if (frame_marker) begin
            pair_y <= 12'd0;
        end else if (line_marker) begin
            pair_y <= y_next;
        end else if (frame_pending) begin
            pair_y <= 12'd0;
        end else begin
            pair_y <= y_count;
        end
    end

endmodule
