module pdu_arbiter (
    input clk,
    input rst_n,
    input scan_en,
    input bist_active,
    input fill_accepted,
    input [7:0] fill_index,
    input l2_evict_valid,
    input [7:0] l2_evict_index,
    input fetch_valid,
    input [7:0] fetch_index,
    input credit_return,
    input pack_busy,
    input spill_idle,
    input fwd_disable,
    output l2_fill_ready,
    output l2_evict_ready,
    output fetch_ready,
    output fill_ready_open,
    output reg array_ce,
    output reg array_we,
    output reg [7:0] array_addr,
    output reg [1:0] array_fwd,
    output fill_stage5,
    output reg read_valid,
    output reg [7:0] read_index,
    output reg read_zero,
    output reg response_valid,
    output reg response_retry,
    output reg response_zero,
    output reg drain_idle
);

    integer n;

    // eviction port registers
    reg fill_ready_copy;
    reg evict_ready_copy;
    reg fetch_ready_copy;
    reg evict_accepted;
    reg [7:0] evict_index;

    wire evict_ready_open = evict_ready_copy & rst_n;
    wire fetch_ready_open = fetch_ready_copy & rst_n;

    always @(posedge clk) begin
        evict_index <= l2_evict_index;
    end

    always @(posedge clk) begin
        if (!rst_n)
            evict_accepted <= 1'b0;
        else
            evict_accepted <= l2_evict_valid & evict_ready_open;
    end

    // valid table, set one edge after fill acceptance, in 16 gated groups;
    // a memory test clears it only once drained, because requests accepted
    // as the readies fall still look up their lines
    wire [255:0] line_written;
    wire table_clear = ~rst_n | (bist_active & drain_idle);

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_table
            wire group_clk;
            reg [15:0] written;

            pdu_clock_gate u_gate (
                .clk(clk),
                .enable(table_clear | (fill_accepted & (fill_index[7:4] == g))),
                .test_enable(scan_en),
                .gated_clk(group_clk)
            );

            always @(posedge group_clk) begin
                if (table_clear)
                    written <= 16'b0;
                else
                    written[fill_index[3:0]] <= 1'b1;
            end

            assign line_written[16*g+15:16*g] = written;
        end
    endgenerate

    // slot ownership, stage n holds the acceptance of n edges before
    reg [6:1] owner_fill;
    reg [6:1] owner_evict;
    reg [7:0] owner_index [1:6];
    reg [6:1] owner_zero;

    wire [7:0] accepted_index = fill_accepted ? fill_index : evict_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            owner_fill <= 6'b0;
            owner_evict <= 6'b0;
        end
        else begin
            owner_fill <= {owner_fill[5:1], fill_accepted};
            owner_evict <= {owner_evict[5:1], evict_accepted};
        end
    end

    always @(posedge clk) begin
        owner_index[1] <= accepted_index;
        owner_zero[1] <= ~line_written[evict_index];
        for (n = 2; n <= 6; n = n + 1) begin
            owner_index[n] <= owner_index[n-1];
            owner_zero[n] <= owner_zero[n-1];
        end
    end

    assign fill_stage5 = owner_fill[5];

    // array registers for the next slot; a fetch that forwards from
    // the write register must not read, as the read would take the
    // read register
    wire slot_owned = owner_fill[6] | owner_evict[6];
    wire fetch_accepted = fetch_valid & fetch_ready_open;
    wire age6_hit = owner_fill[5] & (owner_index[5] == fetch_index);
    wire fetch_read = fetch_accepted & ~slot_owned & ~age6_hit;

    reg array_evict;
    reg array_zero;

    always @(posedge clk) begin
        if (!rst_n) begin
            array_ce <= 1'b0;
            array_we <= 1'b0;
            array_evict <= 1'b0;
        end
        else begin
            array_ce <= slot_owned | fetch_read;
            array_we <= owner_fill[6];
            array_evict <= owner_evict[6];
        end
    end

    always @(posedge clk) begin
        array_addr <= slot_owned ? owner_index[6] : fetch_index;
        array_zero <= owner_zero[6];
    end

    // fetch request registers
    reg request_valid;
    reg [7:0] request_index;

    always @(posedge clk) begin
        request_index <= fetch_index;
    end

    always @(posedge clk) begin
        if (!rst_n)
            request_valid <= 1'b0;
        else
            request_valid <= fetch_accepted;
    end

    // fill-race compare against fills of ages 1 to 7
    reg [7:1] age_hit;

    always @(*) begin
        for (n = 1; n <= 6; n = n + 1)
            age_hit[n] = owner_fill[n] & (owner_index[n] == request_index);
        age_hit[7] = array_we & (array_addr == request_index);
    end

    wire in_flight = |age_hit[5:1];
    // with forwarding off, a fetch that would be forwarded gets a retry
    wire forward_young = ~in_flight & age_hit[6] & ~array_evict & ~fwd_disable;
    wire forward_old = ~in_flight & ~age_hit[6] & age_hit[7] & ~fwd_disable;
    wire forward_current = forward_young | (forward_old & ~owner_fill[6]);
    wire forward_previous = forward_old & owner_fill[6];
    wire slot_taken = array_we | array_evict;
    wire no_hit = ~in_flight & ~age_hit[6] & ~age_hit[7];
    wire read_served = no_hit & ~slot_taken;

    wire served = request_valid & (forward_current | forward_previous | read_served);
    wire unwritten = read_served & ~line_written[request_index];
    // every retry counts toward starvation, a fill of the fetched index in flight included
    wire counted = request_valid & ~served;

    // response pipeline to the edge that loads the response registers
    reg response1_valid;
    reg response1_retry;
    reg response1_zero;

    always @(posedge clk) begin
        if (!rst_n) begin
            array_fwd <= 2'd0;
            response1_valid <= 1'b0;
            response_valid <= 1'b0;
        end
        else begin
            array_fwd <= {request_valid & forward_previous, request_valid & forward_current};
            response1_valid <= request_valid;
            response_valid <= response1_valid;
        end
    end

    always @(posedge clk) begin
        response1_retry <= ~served;
        response1_zero <= unwritten;
        response_retry <= response1_retry;
        response_zero <= response1_zero;
    end

    // starvation counter and window
    reg [2:0] loss_count;
    reg [2:0] window;

    wire starve = counted & (loss_count == 3'd7);

    always @(posedge clk) begin
        if (!rst_n) begin
            loss_count <= 3'd0;
            window <= 3'd0;
        end
        else begin
            if (served)
                loss_count <= 3'd0;
            else if (counted)
                loss_count <= loss_count + 3'd1;
            if (starve)
                window <= 3'd6;
            else if (window != 3'd0)
                window <= window - 3'd1;
        end
    end

    // eviction credits
    reg [2:0] credits;

    // a credit returned at this edge already counts as free
    wire [2:0] credits_next = credits + {2'b00, credit_return} - {2'b00, evict_accepted};
    wire credit_free = credits_next != 3'd0;

    always @(posedge clk) begin
        if (!rst_n)
            credits <= 3'd4;
        else
            credits <= credits_next;
    end

    // readies from registered state and the valid pins; the port
    // registers store the complement, so the inverted output of the
    // library's flops reaches each pin's reset gate with no inverter,
    // and a copy of each takes the loads inside the block
    reg fill_ready_inverse;
    reg evict_ready_inverse;
    reg fetch_ready_inverse;

    // The readies and the copies that accept fall with the synchronized reset, which asserts as soon as the reset port
    // falls, because the registers would clear only at the first edge of the reset and accept a transfer there.
    assign l2_fill_ready = ~fill_ready_inverse & rst_n;
    assign l2_evict_ready = ~evict_ready_inverse & rst_n;
    assign fetch_ready = ~fetch_ready_inverse & rst_n;
    assign fill_ready_open = fill_ready_copy & rst_n;

    // the window keeps the L2 out too, so no fill of the fetched index is in flight at the kept slot
    wire ports_open = ~bist_active & ~starve;
    wire fetch_next = ports_open & (window == 3'd0);
    wire l2_open = fetch_next;
    wire evict_next = l2_open & l2_evict_valid & ~evict_ready_copy & credit_free;
    wire fill_next = l2_open & ~evict_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_ready_inverse <= 1'b1;
            evict_ready_inverse <= 1'b1;
            fetch_ready_inverse <= 1'b1;
            fill_ready_copy <= 1'b0;
            evict_ready_copy <= 1'b0;
            fetch_ready_copy <= 1'b0;
        end
        else begin
            evict_ready_inverse <= ~evict_next;
            fill_ready_inverse <= ~fill_next;
            fetch_ready_inverse <= ~fetch_next;
            fill_ready_copy <= fill_next;
            evict_ready_copy <= evict_next;
            fetch_ready_copy <= fetch_next;
        end
    end

    // eviction reads after the array slot
    reg evict_read;
    reg [7:0] evict_read_index;
    reg evict_read_zero;

    always @(posedge clk) begin
        if (!rst_n) begin
            evict_read <= 1'b0;
            read_valid <= 1'b0;
        end
        else begin
            evict_read <= array_evict;
            read_valid <= evict_read;
        end
    end

    always @(posedge clk) begin
        evict_read_index <= array_addr;
        evict_read_zero <= array_zero;
        read_index <= evict_read_index;
        read_zero <= evict_read_zero;
    end

    // idle for a memory test start
    wire pipeline_busy = fill_accepted | evict_accepted | (|owner_fill) | (|owner_evict) | array_ce | evict_read | read_valid | pack_busy | ~spill_idle;
    wire fetch_busy = request_valid | response1_valid | response_valid;
    wire ports_busy = fill_ready_copy | evict_ready_copy | fetch_ready_copy;

    always @(posedge clk) begin
        if (!rst_n)
            drain_idle <= 1'b0;
        else
            drain_idle <= ~pipeline_busy & ~fetch_busy & ~ports_busy;
    end

endmodule
