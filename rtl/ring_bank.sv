// Ring bank

module ring_bank #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  grow_thr,
  input  logic        read_enable,
  input  logic        mark_hold,
  output logic [8:0]  mark_addr,
  input  logic [8:0]  read_addr,
  output logic [3:0]  available,
  output logic [3:0]  nonzero,
  output logic [31:0] charge,
  input  logic [3:0]  claim_mask,
  input  logic        start_mark_valid,
  input  logic [2:0]  start_mark_bank,
  input  logic [8:0]  start_mark_addr,
  input  logic [3:0]  start_mark_mask,
  input  logic        ingest_valid,
  input  logic [2:0]  ingest_bank,
  input  logic [8:0]  ingest_addr,
  input  logic [31:0] ingest_data,
  input  logic        ingest_grant_in,
  output logic        ingest_grant_out,
  output logic        table_room,
  output logic        table_empty_out,
  input  logic        table_empty_in
);

  // Macro

  logic        write_enable;
  logic [8:0]  write_addr;
  logic [3:0]  write_mask;
  logic [31:0] write_data;
  logic [31:0] read_data;

  sram_512x32 u_sram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_mask   (write_mask),
    .write_data   (write_data)
  );

  // Read pipeline

  logic       read_pending;
  logic [8:0] read_pending_addr;
  logic       push_valid;
  logic [8:0] push_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      read_pending <= read_enable;
      push_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_pending_addr <= read_addr;
    end
  end

  // Compare the bytes right after the falling-edge read data
  logic [3:0] above;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      above[j] = read_data[8 * j +: 8] > grow_thr;
    end
  end

  logic [3:0] flags;

  // Load only in the cycle after a read, because dout1 is unknown otherwise.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      flags <= above;
      charge <= read_data;
      push_addr <= read_pending_addr;
    end
  end

  // Pending-mark table

  logic [3:0][8:0] entry_addr;
  logic [3:0][3:0] entry_mask;
  logic [3:0]      entry_valid;
  logic [1:0]      head;
  logic [1:0]      tail;
  logic [2:0]      count;
  logic            insert;
  logic [8:0]      insert_addr;
  logic [3:0]      insert_mask;

  // Look up the read address during READ, while the table still holds every
  // mark that the read could have missed. Only the entry inserted at the end
  // of READ is left for PUSH.
  logic [3:0] pending_read;
  logic [3:0] pending_early;
  logic       last_insert_valid;
  logic       last_insert_hit;
  logic [3:0] last_insert_mask;
  logic [8:0] next_push_addr;
  logic [3:0] pending;

  always_comb begin
    pending_read = 4'd0;
    for (int e = 0; e < 4; e++) begin
      if (entry_valid[e] && entry_addr[e] == read_pending_addr) begin
        pending_read = pending_read | entry_mask[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      pending_early <= pending_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_insert_valid <= 1'b0;
    end else begin
      last_insert_valid <= insert;
    end
  end

  // Compare an insert with the next PUSH address one cycle early, because
  // the claims that decide the insert arrive late in PUSH.
  assign next_push_addr = read_pending ? read_pending_addr : push_addr;

  always_ff @(posedge clk) begin
    last_insert_hit <= insert_addr == next_push_addr;
    if (insert) begin
      last_insert_mask <= insert_mask;
    end
  end

  assign pending = pending_early | ((last_insert_valid && last_insert_hit) ? last_insert_mask : 4'd0);
  assign available = flags & ~pending;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      nonzero[j] = (charge[8 * j +: 8] != 8'd0) & ~pending[j];
    end
  end

  // Choose the port-0 write. The request stage holds the mark while a
  // request that may be granted this cycle wants its word.
  logic head_valid;
  logic mark_write;
  logic ingest_select;
  logic ingest_write;

  assign head_valid = count != 3'd0;
  assign mark_addr = entry_addr[head];
  assign mark_write = head_valid & ~mark_hold;
  assign ingest_select = ingest_valid & (ingest_bank == BANK);

  // Grant the ingest when no mark goes this cycle. The ingest writes only the
  // open tick, which no request reads.
  assign ingest_write = ingest_select & ~mark_write;
  assign ingest_grant_out = ingest_grant_in | ingest_write;

  assign write_enable = mark_write | ingest_write;
  assign write_addr = mark_write ? entry_addr[head] : ingest_addr;
  assign write_mask = mark_write ? entry_mask[head] : 4'b1111;
  assign write_data = mark_write ? 32'd0 : ingest_data;

  // Insert the claims of this PUSH cycle or the mark of a new seed
  logic       start_select;
  logic [3:0] push_claim;

  assign start_select = start_mark_valid & (start_mark_bank == BANK);
  assign push_claim = push_valid ? claim_mask : 4'd0;
  assign insert = start_select | (push_claim != 4'd0);
  assign insert_addr = start_select ? start_mark_addr : push_addr;
  assign insert_mask = start_select ? start_mark_mask : push_claim;

  // Merge claims on a word that already waits for its mark, except into the
  // mark being written this cycle. This saves port-0 cycles for the ingest.
  logic [3:0] merge_hit;
  logic       merge;
  logic       append;
  logic       load_tail;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      merge_hit[e] = entry_valid[e] && entry_addr[e] == insert_addr && !(mark_write && e[1:0] == head);
    end
  end

  assign merge = insert & (merge_hit != 4'd0);
  assign append = insert & ~merge;

  // Steer the entry writes without the late claims. A free tail entry takes
  // the address and mask of every possible insert, and it only becomes valid
  // with the append. A merge of an empty mask changes nothing.
  assign load_tail = (start_select | push_valid) & (merge_hit == 4'd0) & ~entry_valid[tail];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (mark_write) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
      if (append) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end
      count <= count + {2'd0, append} - {2'd0, mark_write};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (load_tail && e[1:0] == tail) begin
        entry_addr[e] <= insert_addr;
        entry_mask[e] <= insert_mask;
      end else if (merge_hit[e]) begin
        entry_mask[e] <= entry_mask[e] | insert_mask;
      end
    end
  end

  // Keep room for the entries of every read already granted and one more
  logic [2:0] committed;

  assign committed = count + {2'd0, read_pending} + {2'd0, push_valid};
  assign table_room = committed < 3'd4;
  assign table_empty_out = table_empty_in & (count == 3'd0);

endmodule
