// Stub writer

module mrf_stub_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [7:0]   stub_valid,
    input  logic [255:0] stub_data,
    input  logic         stub_sof,
    input  logic [2:0]   stub_event,
    input  logic [6:0]   edge_window,
    output logic [5:0]   mon_stub_drop,

    output logic         write_enable [6],
    output logic [6:0]   write_address [6],
    output logic         write_odd [6],
    output logic [31:0]  write_stub [6],

    input  logic         count_half,
    input  logic [4:0]   count_bin [6],
    output logic [2:0]   count_value [6],
    output logic [2:0]   half_event [2],
    output logic         half_complete [2]
);

    localparam int LANES = 8;
    localparam int LAYERS = 6;
    localparam int DEPTH = 4;
    localparam int ENTRY_BITS = 32;
    localparam logic [8:0] WINDOW_AFTER_SOF = 9'd503;

    // An entry keeps the direction of a copy rather than its bin, and the drain restores
    // the bin from the stub phi. This saves three flops in each of the 192 entries.
    typedef struct packed {
        logic        half;
        logic        down;
        logic        up;
        logic [28:0] stub;
    } stub_entry_t;

    // Capture the stub ports
    logic [7:0]   stub_port_valid;
    logic [255:0] stub_port_data;
    logic         stub_port_sof;
    logic [2:0]   stub_port_event;

    // The port registers have no reset. The first stub accepted after reset is captured
    // in the last cycle of the internal reset, so the reset is applied at binning instead.
    always_ff @(posedge clk) begin
        stub_port_valid <= stub_valid;
        stub_port_data  <= stub_data;
        stub_port_sof   <= stub_sof;
        stub_port_event <= stub_event;
    end

    // Track the open window
    logic [8:0] stub_window_remaining;
    logic       stub_window_half;
    logic [6:0] stub_window_edge;
    logic       sof_capture;

    assign sof_capture = stub_port_sof & rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stub_window_remaining <= '0;
            stub_window_half      <= 1'b0;
            stub_window_edge      <= '0;
        end else if (stub_port_sof) begin
            stub_window_remaining <= WINDOW_AFTER_SOF;
            stub_window_half      <= stub_port_event[0];
            stub_window_edge      <= edge_window;
        end else if (stub_window_remaining != 9'd0) begin
            stub_window_remaining <= stub_window_remaining - 9'd1;
        end
    end

    // Bin the stubs of the sof cycle with the live edge window
    logic       window_open;
    logic       bin_half;
    logic [6:0] bin_edge;

    assign window_open = stub_port_sof | (stub_window_remaining != 9'd0);
    assign bin_half    = stub_port_sof ? stub_port_event[0] : stub_window_half;
    assign bin_edge    = stub_port_sof ? edge_window : stub_window_edge;

    // Bin each lane
    logic [5:0] bin_request [LANES];
    logic       bin_copy [LANES];
    logic       bin_down [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : binning
        logic [2:0] layer;
        logic [4:0] bin;
        logic [7:0] offset;
        logic       taken;
        logic       copy_down;
        logic       copy_up;

        assign layer        = stub_port_data[32*lane+29 +: 3];
        assign bin          = stub_port_data[32*lane+24 +: 5];
        assign offset       = stub_port_data[32*lane+16 +: 8];
        assign taken        = stub_port_valid[lane] & window_open & (layer <= 3'd5);

        assign copy_down = (offset < {1'b0, bin_edge}) & (bin != 5'd0);
        assign copy_up   = (offset > 8'd255 - {1'b0, bin_edge}) & (bin != 5'd31);

        assign bin_request[lane]  = taken ? 6'(6'd1 << layer) : 6'd0;
        assign bin_copy[lane]     = copy_down | copy_up;
        assign bin_down[lane]     = copy_down;
    end

    // Register the binned requests
    logic [5:0]  stub_binned_request [LANES];
    logic        stub_binned_copy [LANES];
    logic [28:0] stub_binned_stub [LANES];
    logic        stub_binned_down [LANES];
    logic        stub_binned_half;
    logic        binned_clk;

    mrf_clock_gate u_binned_gate (
        .clk       (clk),
        .enable    (|stub_port_valid),
        .scan_en   (scan_en),
        .gated_clk (binned_clk)
    );

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (!rst_n) begin
                stub_binned_request[lane] <= '0;
                stub_binned_copy[lane]    <= 1'b0;
            end else begin
                stub_binned_request[lane] <= bin_request[lane];
                stub_binned_copy[lane]    <= bin_copy[lane];
            end
        end
    end

    always_ff @(posedge binned_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            stub_binned_stub[lane]     <= stub_port_data[32*lane +: 29];
            stub_binned_down[lane]     <= bin_down[lane];
        end
        stub_binned_half <= bin_half;
    end

    // Find binned requests of each half
    logic       binned_any;
    logic [1:0] binned_pending;

    always_comb begin
        binned_any = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            binned_any = binned_any | (|stub_binned_request[lane]);
        end
    end

    assign binned_pending[0] = binned_any & ~stub_binned_half;
    assign binned_pending[1] = binned_any & stub_binned_half;

    // Gate the queue entries, counts and write data
    logic       queue_clk;
    logic       count_clk;
    logic       write_clk;
    logic [5:0] bank_draining;

    mrf_clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (binned_any),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
    );

    mrf_clock_gate u_count_gate (
        .clk       (clk),
        .enable    ((|bank_draining) | stub_port_sof),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    mrf_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (|bank_draining),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    // Queue, drain and count each bank
    logic [5:0] layer_drop;
    logic [1:0] bank_pending [LAYERS];

    for (genvar layer = 0; layer < LAYERS; layer++) begin : bank
        logic [LANES-1:0] lane_held;
        logic [LANES-1:0] lane_pop;
        logic [LANES-1:0] lane_drop;
        logic [1:0]       lane_pending [LANES];
        stub_entry_t      lane_head [LANES];
        logic [4:0]       lane_bin [LANES];

        for (genvar lane = 0; lane < LANES; lane++) begin : queue
            stub_entry_t [DEPTH-1:0] stub_queue_entry;
            logic [DEPTH-1:0] stub_queue_valid;
            logic             stub_queue_held;
            logic [1:0]       stub_queue_read;
            logic [1:0]       stub_queue_write;

            // Admit the stub and then its copy against the room at the start of the cycle
            logic        stub_push;
            logic        copy_push;
            logic        full;
            logic        three_held;
            logic        accept_stub;
            logic        accept_copy;
            logic [1:0]  copy_position;
            stub_entry_t stub_entry;
            stub_entry_t copy_entry;

            assign stub_push  = stub_binned_request[lane][layer];
            assign copy_push  = stub_push & stub_binned_copy[lane];
            assign full       = &stub_queue_valid;
            assign three_held = (stub_queue_valid[0] & stub_queue_valid[1] & stub_queue_valid[2])
                              | (stub_queue_valid[0] & stub_queue_valid[1] & stub_queue_valid[3])
                              | (stub_queue_valid[0] & stub_queue_valid[2] & stub_queue_valid[3])
                              | (stub_queue_valid[1] & stub_queue_valid[2] & stub_queue_valid[3]);

            assign accept_stub     = stub_push & ~full;
            assign accept_copy     = copy_push & ~three_held;
            assign lane_drop[lane] = (stub_push & full) | (copy_push & three_held);
            assign copy_position   = stub_queue_write + 2'd1;

            assign stub_entry = '{half: stub_binned_half, down: 1'b0, up: 1'b0, stub: stub_binned_stub[lane]};
            assign copy_entry = '{half: stub_binned_half, down: stub_binned_down[lane], up: ~stub_binned_down[lane],
                                  stub: stub_binned_stub[lane]};

            // Store the admitted entries
            always_ff @(posedge queue_clk) begin
                for (int position = 0; position < DEPTH; position++) begin
                    if (accept_stub && stub_queue_write == 2'(position)) begin
                        stub_queue_entry[position] <= stub_entry;
                    end else if (accept_copy && copy_position == 2'(position)) begin
                        stub_queue_entry[position] <= copy_entry;
                    end
                end
            end

            // Update the pointers and valid bits
            logic [DEPTH-1:0] valid_next;

            always_comb begin
                valid_next = stub_queue_valid;
                if (lane_pop[lane]) begin
                    valid_next[stub_queue_read] = 1'b0;
                end
                if (accept_stub) begin
                    valid_next[stub_queue_write] = 1'b1;
                end
                if (accept_copy) begin
                    valid_next[copy_position] = 1'b1;
                end
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    stub_queue_valid <= '0;
                    stub_queue_held  <= 1'b0;
                    stub_queue_read  <= '0;
                    stub_queue_write <= '0;
                end else begin
                    stub_queue_valid <= valid_next;
                    stub_queue_held  <= |valid_next;
                    stub_queue_read  <= stub_queue_read + 2'(lane_pop[lane]);
                    stub_queue_write <= stub_queue_write + 2'(accept_stub) + 2'(accept_copy);
                end
            end

            // Offer the head to the drain and report held halves
            always_comb begin
                lane_pending[lane] = 2'b00;
                for (int position = 0; position < DEPTH; position++) begin
                    if (stub_queue_valid[position]) begin
                        lane_pending[lane][stub_queue_entry[position].half] = 1'b1;
                    end
                end
            end

            // Restore the bin of the head before the lane is chosen
            stub_entry_t head;

            assign head            = stub_queue_entry[stub_queue_read];
            assign lane_held[lane] = stub_queue_held;
            assign lane_head[lane] = head;
            assign lane_bin[lane]  = head.stub[28:24] + {{4{head.down}}, head.down | head.up};
        end

        // Drain the lowest-numbered lane that holds an entry
        stub_entry_t drained;

        assign lane_pop = lane_held & (~lane_held + 8'd1);

        logic [4:0]  drained_bin;

        always_comb begin
            drained     = '0;
            drained_bin = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                drained     = drained | ({ENTRY_BITS{lane_pop[lane]}} & lane_head[lane]);
                drained_bin = drained_bin | ({5{lane_pop[lane]}} & lane_bin[lane]);
            end
        end

        // Read the occupancy of the drained bin
        logic [1:0][31:0][2:0] stub_count;
        logic [2:0]            drain_slot;
        logic                  drain_valid;
        logic                  drain_write;

        assign drain_valid = |lane_held;
        assign drain_slot  = stub_count[drained.half][drained_bin];
        assign drain_write = drain_valid & ~drain_slot[2];

        assign bank_draining[layer] = drain_valid;
        assign layer_drop[layer]    = (|lane_drop) | (drain_valid & drain_slot[2]);

        // Decode the drained bin
        logic [1:0][31:0] drain_target;

        assign drain_target = drain_valid ? 64'(1) << {drained.half, drained_bin} : '0;

        // Clear a half at its sof ahead of any increment. Each count increments and stops at 4
        // by itself, which keeps the occupancy read out of the update path.
        always_ff @(posedge count_clk) begin
            for (int half = 0; half < 2; half++) begin
                for (int bin = 0; bin < 32; bin++) begin
                    if (sof_capture && stub_port_event[0] == 1'(half)) begin
                        stub_count[half][bin] <= '0;
                    end else if (drain_target[half][bin] && !stub_count[half][bin][2]) begin
                        stub_count[half][bin] <= stub_count[half][bin] + 3'd1;
                    end
                end
            end
        end

        // Register the bank write
        logic        stub_write_enable;
        logic [6:0]  stub_write_address;
        logic        stub_write_odd;
        logic [28:0] stub_write_stub;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stub_write_enable <= 1'b0;
            end else begin
                stub_write_enable <= drain_write;
            end
        end

        always_ff @(posedge write_clk) begin
            stub_write_address <= {drained.half, drained_bin, drain_slot[1]};
            stub_write_odd     <= drain_slot[0];
            stub_write_stub    <= drained.stub;
        end

        assign write_enable[layer]  = stub_write_enable;
        assign write_address[layer] = stub_write_address;
        assign write_odd[layer]     = stub_write_odd;
        assign write_stub[layer]    = {3'(layer), stub_write_stub};

        // Collect the halves still held in this bank
        always_comb begin
            bank_pending[layer] = 2'b00;
            for (int lane = 0; lane < LANES; lane++) begin
                bank_pending[layer] = bank_pending[layer] | lane_pending[lane];
            end
        end

        // Read the occupancy of the candidate bin
        assign count_value[layer] = stub_count[count_half][count_bin[layer]];
    end

    // Register the drops
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mon_stub_drop <= '0;
        end else begin
            mon_stub_drop <= layer_drop;
        end
    end

    // Keep the event state of each half
    for (genvar half = 0; half < 2; half++) begin : half_state
        logic       stub_half_started;
        logic [2:0] stub_half_event;
        logic       stub_half_complete;
        logic       window_ended;
        logic       pending;

        assign window_ended = ~((stub_window_remaining != 9'd0) & (stub_window_half == 1'(half)));

        always_comb begin
            pending = binned_pending[half];
            for (int layer = 0; layer < LAYERS; layer++) begin
                pending = pending | bank_pending[layer][half];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stub_half_started  <= 1'b0;
                stub_half_event    <= '0;
                stub_half_complete <= 1'b0;
            end else if (stub_port_sof && stub_port_event[0] == 1'(half)) begin
                stub_half_started  <= 1'b1;
                stub_half_event    <= stub_port_event;
                stub_half_complete <= 1'b0;
            end else if (stub_half_started && window_ended && !pending) begin
                stub_half_complete <= 1'b1;
            end
        end

        assign half_event[half]    = stub_half_event;
        assign half_complete[half] = stub_half_complete;
    end

endmodule
