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
    localparam int ENTRY_BITS = 31;
    localparam logic [8:0] WINDOW_AFTER_SOF = 9'd503;

    // An entry marks a copy rather than keeping its bin, and the drain restores the bin
    // from the stub phi. The edge window is below 128, so a copy goes up exactly when
    // phi bit 7 is set and the direction needs no flop of its own.
    typedef struct packed {
        logic        half;
        logic        copy;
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

    // Find the window half of the next cycle
    logic window_half_next;

    assign window_half_next = stub_port_sof ? stub_port_event[0] : stub_window_half;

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

        assign bin_request[lane] = taken ? 6'(6'd1 << layer) : 6'd0;
        assign bin_copy[lane]    = copy_down | copy_up;
    end

    // Register the binned requests
    logic [5:0]  stub_binned_request [LANES];
    logic        stub_binned_copy [LANES];
    logic [28:0] stub_binned_stub [LANES];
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
            stub_binned_stub[lane] <= stub_port_data[32*lane +: 29];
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

    // Clear the counts of a half at its sof
    logic [1:0] half_clear;

    assign half_clear[0] = sof_capture & ~stub_port_event[0];
    assign half_clear[1] = sof_capture & stub_port_event[0];

    // Find whether a push of this cycle drains first
    // At a capture every entry is either of the other half or stale, so the capture alone puts it first.
    logic binned_ended;

    assign binned_ended = (stub_binned_half ^ window_half_next) | sof_capture;

    // Gate the counts and write data
    logic       count_clk;
    logic       write_clk;
    logic [5:0] bank_draining;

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
    logic [LAYERS-1:0] bank_pending [2];

    for (genvar layer = 0; layer < LAYERS; layer++) begin : bank
        logic [LANES-1:0] lane_held_next;
        logic [LANES-1:0] lane_ended_next;
        logic [LANES-1:0] lane_pop;
        logic [LANES-1:0] lane_drop;
        logic [LANES-1:0] lane_pending [2];
        stub_entry_t      lane_head [LANES];
        logic [LANES-1:0] lane_stale;
        logic [4:0]       lane_bin [LANES];

        for (genvar lane = 0; lane < LANES; lane++) begin : lane_queue
            logic [1:0] stub_queue_valid;
            logic       stub_queue_held;
            logic       stub_queue_read;

            // Admit the stub and then its copy against the room at the start of the cycle
            logic       stub_push;
            logic       copy_push;
            logic       full;
            logic       accept_stub;
            logic       accept_copy;
            logic       stub_position;
            logic [1:0] load_stub;
            logic [1:0] load_copy;

            assign stub_push       = stub_binned_request[lane][layer];
            assign copy_push       = stub_push & stub_binned_copy[lane];
            assign full            = &stub_queue_valid;
            assign accept_stub     = stub_push & ~full;
            assign accept_copy     = copy_push & ~stub_queue_held;
            assign lane_drop[lane] = (stub_push & full) | (copy_push & stub_queue_held);

            // Place the stub behind a held entry and the copy behind its stub
            assign stub_position = stub_queue_read ^ stub_queue_held;
            assign load_stub[0]  = accept_stub & ~stub_position;
            assign load_stub[1]  = accept_stub & stub_position;
            assign load_copy[0]  = accept_copy & stub_queue_read;
            assign load_copy[1]  = accept_copy & ~stub_queue_read;

            // Load each entry through its own gate rather than a hold multiplexer
            logic        entry0_clk;
            logic        entry1_clk;
            stub_entry_t stub_queue_entry0;
            stub_entry_t stub_queue_entry1;

            mrf_clock_gate u_entry0_gate (
                .clk       (clk),
                .enable    (load_stub[0] | load_copy[0]),
                .scan_en   (scan_en),
                .gated_clk (entry0_clk)
            );

            mrf_clock_gate u_entry1_gate (
                .clk       (clk),
                .enable    (load_stub[1] | load_copy[1]),
                .scan_en   (scan_en),
                .gated_clk (entry1_clk)
            );

            always_ff @(posedge entry0_clk) begin
                stub_queue_entry0 <= {stub_binned_half, load_copy[0], stub_binned_stub[lane]};
            end

            always_ff @(posedge entry1_clk) begin
                stub_queue_entry1 <= {stub_binned_half, load_copy[1], stub_binned_stub[lane]};
            end

            // Update the valid bits and the read pointer
            logic [1:0] valid_next;

            assign valid_next[0] = (stub_queue_valid[0] & ~(lane_pop[lane] & ~stub_queue_read)) | load_stub[0] | load_copy[0];
            assign valid_next[1] = (stub_queue_valid[1] & ~(lane_pop[lane] & stub_queue_read)) | load_stub[1] | load_copy[1];

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    stub_queue_valid <= '0;
                    stub_queue_held  <= 1'b0;
                    stub_queue_read  <= 1'b0;
                end else begin
                    stub_queue_valid <= valid_next;
                    stub_queue_held  <= |valid_next;
                    stub_queue_read  <= stub_queue_read ^ lane_pop[lane];
                end
            end

            // Mark the entries of a half stale when its sof is captured
            logic [1:0] stub_queue_stale;
            logic [1:0] stale_next;

            assign stale_next[0] = (load_stub[0] | load_copy[0]) ? half_clear[stub_binned_half]
                                 : stub_queue_stale[0] | half_clear[stub_queue_entry0.half];
            assign stale_next[1] = (load_stub[1] | load_copy[1]) ? half_clear[stub_binned_half]
                                 : stub_queue_stale[1] | half_clear[stub_queue_entry1.half];

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    stub_queue_stale <= '0;
                end else begin
                    stub_queue_stale <= stale_next;
                end
            end

            // Find whether the head of the next cycle drains first
            // The load selects between two early terms, which keeps the half compare off the drain choice path.
            logic read_next;
            logic entry0_ended;
            logic entry1_ended;
            logic entry0_ended_next;
            logic entry1_ended_next;
            logic head_ended_next;

            assign read_next             = stub_queue_read ^ lane_pop[lane];
            assign entry0_ended          = (stub_queue_entry0.half ^ window_half_next) | sof_capture | stub_queue_stale[0];
            assign entry1_ended          = (stub_queue_entry1.half ^ window_half_next) | sof_capture | stub_queue_stale[1];
            assign entry0_ended_next     = (load_stub[0] | load_copy[0]) ? binned_ended : entry0_ended;
            assign entry1_ended_next     = (load_stub[1] | load_copy[1]) ? binned_ended : entry1_ended;
            assign head_ended_next       = read_next ? entry1_ended_next : entry0_ended_next;
            assign lane_held_next[lane]  = |valid_next;
            assign lane_ended_next[lane] = (|valid_next) & head_ended_next;

            // Report the halves still held, leaving out stale entries
            logic [1:0] live;

            assign live[0] = stub_queue_valid[0] & ~stub_queue_stale[0];
            assign live[1] = stub_queue_valid[1] & ~stub_queue_stale[1];

            assign lane_pending[0][lane] = (live[0] & ~stub_queue_entry0.half) | (live[1] & ~stub_queue_entry1.half);
            assign lane_pending[1][lane] = (live[0] & stub_queue_entry0.half) | (live[1] & stub_queue_entry1.half);

            // Restore the bin of the head
            stub_entry_t head;
            logic [4:0]  head_step;

            assign head             = stub_queue_read ? stub_queue_entry1 : stub_queue_entry0;
            assign head_step        = {{4{head.copy & ~head.stub[23]}}, head.copy};
            assign lane_head[lane]  = head;
            assign lane_stale[lane] = stub_queue_read ? stub_queue_stale[1] : stub_queue_stale[0];
            assign lane_bin[lane]   = head.stub[28:24] + head_step;
        end

        // Choose the next lane to drain, the ended half first
        // A stale head, or a head of the other half than the last stub_sof, is taken before the lowest
        // held lane. The entries of an ended window then drain within the 16 cycles that the full queues
        // take. The choice is made a cycle ahead from the next queue state, which keeps it out of the count
        // path.
        logic [LANES-1:0] lane_ready;
        logic [LANES-1:0] stub_queue_drain;

        assign lane_ready = (|lane_ended_next) ? lane_ended_next : lane_held_next;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stub_queue_drain <= '0;
            end else begin
                stub_queue_drain <= lane_ready & (~lane_ready + 8'd1);
            end
        end

        assign lane_pop = stub_queue_drain;

        // Select the drained entry
        stub_entry_t drained;
        logic [4:0]  drained_bin;

        always_comb begin
            drained     = '0;
            drained_bin = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                drained     = drained | ({ENTRY_BITS{lane_pop[lane]}} & lane_head[lane]);
                drained_bin = drained_bin | ({5{lane_pop[lane]}} & lane_bin[lane]);
            end
        end

        // Drop a stale entry, and an entry of the half cleared in this cycle
        logic drain_valid;
        logic drain_marked;
        logic drain_stale;

        assign drain_valid  = |stub_queue_drain;
        assign drain_marked = |(stub_queue_drain & lane_stale);
        assign drain_stale  = drain_marked | (drain_valid & half_clear[drained.half]);

        // Read the occupancy of the drained bin
        logic [63:0][2:0] count_array;
        logic [2:0]       drain_slot;
        logic             drain_write;

        assign drain_slot  = count_array[{drained.half, drained_bin}];
        assign drain_write = drain_valid & ~drain_stale & ~drain_slot[2];

        // Keep a copy of the drain flag for the clock gates
        // The count and write gates sit early on the clock tree, so their enable
        // must start at a flop of its own with a light load, not at the drain choice.
        logic stub_queue_draining;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stub_queue_draining <= 1'b0;
            end else begin
                stub_queue_draining <= |lane_ready;
            end
        end

        assign bank_draining[layer] = stub_queue_draining;
        assign layer_drop[layer]    = (|lane_drop) | drain_stale | (drain_valid & drain_slot[2]);

        // Decode the drained bin
        // Only a marked entry is left out here. The clear of a capture cycle wins over the count anyway,
        // and the half of the drained entry would lengthen the count path.
        logic [63:0] drain_target;

        assign drain_target = (drain_valid & ~drain_marked) ? 64'(1) << {drained.half, drained_bin} : '0;

        // Clear a half at its sof ahead of any increment. Each count increments and stops at 4
        // by itself, which keeps the occupancy read out of the update path.
        for (genvar half = 0; half < 2; half++) begin : half_count
            for (genvar bin = 0; bin < 32; bin++) begin : bin_count
                logic [2:0] stub_count;

                always_ff @(posedge count_clk) begin
                    if (half_clear[half]) begin
                        stub_count <= '0;
                    end else if (drain_target[32*half+bin] && !stub_count[2]) begin
                        stub_count <= stub_count + 3'd1;
                    end
                end

                assign count_array[32*half+bin] = stub_count;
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
        assign bank_pending[0][layer] = |lane_pending[0];
        assign bank_pending[1][layer] = |lane_pending[1];

        // Read the occupancy of the candidate bin
        assign count_value[layer] = count_array[{count_half, count_bin[layer]}];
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

        assign pending = binned_pending[half] | (|bank_pending[half]);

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
