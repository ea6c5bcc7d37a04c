// Response merge
module s2ac_response_merge
  import s2ac_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Bank results
  input  logic [BANKS-1:0]      bank_res_valid,
  input  logic [BANKS-1:0][1:0] bank_res_kind,
  input  logic [BANKS-1:0][OP_BITS-1:0] bank_res_data,

  // Attribute ports
  output logic [PORTS-1:0]      attr_valid,
  output logic [PORTS-1:0][23:0] attr_data,

  // Registered results for the miss queues and the miss-merge table
  output logic [BANKS-1:0]      result_valid,
  output logic [BANKS-1:0][1:0] result_kind,
  output logic [BANKS-1:0][OP_BITS-1:0] result_data,

  // Credits and event counts
  output logic [BANKS-1:0]      hit_credit,
  output logic [2:0]            hit_events,
  output logic [2:0]            miss_events,

  // Invalidation acknowledgements
  input  logic                  inval_taken,
  input  logic [7:0]            inval_sequence,
  output logic                  ack_valid,
  output logic [7:0]            ack_sequence,
  input  logic                  ack_taken
);

  // Merge input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= bank_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_kind <= bank_res_kind;
    result_data <= bank_res_data;
  end

  // Decode the merged results
  logic [BANKS-1:0][1:0]  port_field;
  logic [BANKS-1:0][23:0] word_field;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_field
    assign port_field[bank] = result_data[bank][OP_META_LSB + META_PORT_LSB +: 2];
    assign word_field[bank] = result_data[bank][23:0];
  end

  logic [BANKS-1:0] hit;
  logic [BANKS-1:0] miss;
  logic [BANKS-1:0] inval_done;
  logic [BANKS-1:0][1:0] hit_port;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      hit[bank] = result_valid[bank] & (result_kind[bank] == RES_HIT);
      miss[bank] = result_valid[bank] & (result_kind[bank] == RES_MISS);
      inval_done[bank] = result_valid[bank] & (result_kind[bank] == RES_INV_DONE);
      hit_port[bank] = port_field[bank];
    end
  end

  // Steer hits to their ports, at most one a port
  logic [PORTS-1:0]       port_valid;
  logic [PORTS-1:0][23:0] port_word;

  always_comb begin
    port_valid = '0;
    port_word = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (hit[bank] && hit_port[bank] == 2'(port)) begin
          port_valid[port] = 1'b1;
        end
        port_word[port] = port_word[port] | ({24{hit[bank] && hit_port[bank] == 2'(port)}} & word_field[bank]);
      end
    end
  end

  // Attribute port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      attr_valid <= '0;
    end else begin
      attr_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    attr_data <= port_word;
  end

  // Credits and event counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_credit <= '0;
      hit_events <= '0;
      miss_events <= '0;
    end else begin
      hit_credit <= hit;
      hit_events <= 3'(hit[0]) + 3'(hit[1]) + 3'(hit[2]) + 3'(hit[3]);
      miss_events <= 3'(miss[0]) + 3'(miss[1]) + 3'(miss[2]) + 3'(miss[3]);
    end
  end

  // Acknowledge once every bank is done
  logic [BANKS-1:0][2:0] done_count;
  logic [INVAL_PENDING-1:0][7:0] sequence_entry;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] queued;
  always_comb begin
    ack_valid = queued != 3'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (done_count[bank] == 3'd0) begin
        ack_valid = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      queued <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        done_count[bank] <= done_count[bank] + 3'(inval_done[bank]) - 3'(ack_taken);
      end
      if (inval_taken) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (ack_taken) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queued <= queued + 3'(inval_taken) - 3'(ack_taken);
    end
  end

  assign ack_sequence = sequence_entry[read_pointer];

  // Sequence numbers in invalidation order
  for (genvar slot = 0; slot < INVAL_PENDING; slot++) begin : g_sequence
    logic       gated_clk;
    logic [7:0] stored;

    s2ac_clock_gate u_gate (
      .clk         (clk),
      .enable      (inval_taken && write_pointer == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= inval_sequence;
    end

    assign sequence_entry[slot] = stored;
  end

endmodule
