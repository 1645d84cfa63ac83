// =============================================================================
// load_port.sv    Load beat buffer, pairing and write requests
// =============================================================================

module load_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Load port pins
    input  logic         ld_valid,
    input  logic [11:0]  ld_addr,
    input  logic [255:0] ld_data,
    output logic         ld_ready,

    // Active configuration
    input  logic         load_enable,

    // Write requests to the slot scheduler
    output logic         write_request,
    output logic         write_pair,
    output logic [11:0]  write_address,
    output logic [255:0] write_data,
    input  logic         write_grant,
    output logic         write_second,

    // Status
    output logic [15:0]  pair_count,
    output logic [15:0]  alone_count
);

    localparam int         DEPTH   = 4;
    localparam logic [4:0] TIMEOUT = 5'd28;

    // -------------------------------------------------------------------------
    // Input registers
    // -------------------------------------------------------------------------

    logic         valid_q;
    logic         taken_q;
    logic [11:0]  beat_address_q;
    logic [255:0] beat_data_q;
    logic         ready_q;
    logic         beat;

    // Port registers
    always_ff @(posedge clk) begin
        valid_q        <= ld_valid;
        beat_address_q <= ld_addr;
        beat_data_q    <= ld_data;
    end

    // ld_ready drops with the synchronized reset at once, not at the next edge
    assign ld_ready = ready_q & rst_n;

    // Ready seen by the beat in the port registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken_q <= 1'b0;
        end else begin
            taken_q <= ld_ready;
        end
    end

    assign beat = valid_q & taken_q;

    // -------------------------------------------------------------------------
    // Beat queue
    // -------------------------------------------------------------------------

    logic [1:0]   write_pointer_q;
    logic [1:0]   read_pointer_q;
    logic [3:0]   count_q;
    logic [3:0]   count_next;
    logic [2:0]   previous_link_q;
    logic [7:0]   previous_index_q;
    logic         beat_partner;
    logic [11:0]  entry_address [DEPTH];
    logic [255:0] entry_data    [DEPTH];
    logic         entry_partner [DEPTH];

    // A second half is marked on entry when it follows its own first half,
    // which keeps the address compare off the write grant path.
    assign beat_partner = beat_address_q[8]
                       && beat_address_q[11:9] == previous_link_q
                       && beat_address_q[7:0] == previous_index_q;

    always_ff @(posedge clk) begin
        if (beat) begin
            previous_link_q  <= beat_address_q[11:9];
            previous_index_q <= beat_address_q[7:0];
        end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : queue_entry
        logic         entry_clock;
        logic [11:0]  address_q;
        logic [255:0] data_q;
        logic         partner_q;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (beat && write_pointer_q == entry),
            .scan_en (scan_en),
            .gclk    (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            address_q <= beat_address_q;
            data_q    <= beat_data_q;
            partner_q <= beat_partner;
        end

        assign entry_address[entry] = address_q;
        assign entry_data[entry]    = data_q;
        assign entry_partner[entry] = partner_q;
    end

    assign count_next = count_q + {3'd0, beat} - {3'd0, write_grant};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
            read_pointer_q  <= '0;
            count_q         <= '0;
            ready_q         <= 1'b0;
        end else begin
            if (beat) begin
                write_pointer_q <= write_pointer_q + 2'd1;
            end
            if (write_grant) begin
                read_pointer_q <= read_pointer_q + 2'd1;
            end
            count_q <= count_next;
            // Room for the beat in the input register, a beat that may
            // transfer at this edge and one more.  Writes leaving at this
            // edge are not counted, which keeps the grant off this path.
            ready_q <= load_enable && (count_q + {3'd0, beat} + {3'd0, ready_q}) < 4'(DEPTH);
        end
    end

    // -------------------------------------------------------------------------
    // Pairing
    // -------------------------------------------------------------------------

    logic        head_first;
    logic        partner;
    logic        pair_open_q;
    logic [4:0]  quiet_q;
    logic        expired;
    logic        expired_q;
    logic        alone;
    logic        pair_written_q;
    logic        alone_written_q;

    assign write_address = entry_address[read_pointer_q];
    assign write_data    = entry_data[read_pointer_q];
    assign head_first    = !write_address[8];
    assign partner       = entry_partner[read_pointer_q + 2'd1];

    // A held first half waits for the next beat.  It is released alone when
    // that beat is not its partner or when none has come for TIMEOUT edges.
    // The release is kept until the write, since a partner that comes later
    // would otherwise turn it back into a pair.
    assign expired = expired_q || (count_q == 4'd1 && quiet_q == TIMEOUT);

    always_comb begin
        write_request = 1'b0;
        write_pair    = 1'b0;
        alone         = 1'b0;
        if (pair_open_q) begin
            write_request = 1'b1;
        end else if (count_q != 4'd0) begin
            if (!head_first || expired) begin
                write_request = 1'b1;
                alone         = 1'b1;
            end else if (count_q >= 4'd2) begin
                write_request = 1'b1;
                write_pair    = partner;
                alone         = !partner;
            end
        end
    end

    // Edges without a beat in the port registers.  It reaches TIMEOUT one
    // edge after the last edge at which a partner could have transferred.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet_q <= TIMEOUT;
        end else if (beat) begin
            quiet_q <= 5'd0;
        end else if (quiet_q != TIMEOUT) begin
            quiet_q <= quiet_q + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expired_q <= 1'b0;
        end else if (write_grant) begin
            expired_q <= 1'b0;
        end else if (expired && head_first && !pair_open_q) begin
            expired_q <= 1'b1;
        end
    end

    // Pair state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_open_q <= 1'b0;
        end else if (write_grant) begin
            pair_open_q <= write_pair;
        end
    end

    assign write_second = pair_open_q;

    // Counters, one edge after the grant
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_written_q  <= 1'b0;
            alone_written_q <= 1'b0;
            pair_count      <= '0;
            alone_count     <= '0;
        end else begin
            pair_written_q  <= write_grant && pair_open_q;
            alone_written_q <= write_grant && alone;
            if (pair_written_q) begin
                pair_count <= pair_count + 16'd1;
            end
            if (alone_written_q) begin
                alone_count <= alone_count + 16'd1;
            end
        end
    end

endmodule
