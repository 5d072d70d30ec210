// Bucket directory of a partition, two lookups per cycle over open buckets in flip-flops.
module hsr_directory
  import hsr_pkg::*;
#(
  parameter int BUCKETS = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic [15:0]                       config_timeout,

  input  logic [1:0]                        head_valid,
  input  logic [1:0][KEY_WIDTH-1:0]         head_key,
  input  logic [1:0][ENTRY_WIDTH-1:0]       head_entry,
  input  logic [1:0]                        head_flush,
  input  logic                              flush_tail,
  output logic                              flush_tail_clear,
  output logic [1:0]                        pop,

  input  logic                              page_valid,
  input  logic [PAGE_ID_WIDTH-1:0]          page_id,
  output logic                              page_take,

  input  logic                              row_room,
  input  logic                              close_room,

  output logic [1:0]                        row_valid,
  output logic [1:0][ROW_WIDTH-1:0]         row_data,
  output logic [1:0][PAGE_ID_WIDTH-1:0]     row_page,
  output logic [1:0][2:0]                   row_index,

  output logic                              close_valid,
  output logic [PAGE_ID_WIDTH-1:0]          close_page,
  output logic [COUNT_WIDTH-1:0]            close_count,
  output logic [KEY_WIDTH-1:0]              close_key
);

  localparam int FILL_WIDTH = 5;
  localparam int STAMP_WIDTH = 13;    // ticks of 16 cycles, covers a timeout of 65535 twice over
  localparam int TICK_WIDTH = 4;
  localparam int SLOTS = ENTRIES_PER_ROW - 1;
  localparam int OPEN_WIDTH = KEY_WIDTH + PAGE_ID_WIDTH + STAMP_WIDTH;

  // BUCKET STATE
  logic [BUCKETS-1:0]                        open;
  logic [BUCKETS-1:0][KEY_WIDTH-1:0]         bucket_key;
  logic [BUCKETS-1:0][PAGE_ID_WIDTH-1:0]     bucket_page;
  logic [BUCKETS-1:0][STAMP_WIDTH-1:0]       bucket_stamp;
  logic [BUCKETS-1:0][FILL_WIDTH-1:0]        bucket_fill;
  logic [BUCKETS-1:0][SLOTS-1:0][ENTRY_WIDTH-1:0] bucket_part;
  logic [BUCKETS-1:0][1:0]                   bucket_aged;   // stamp epochs passed, up to two
  logic [BUCKETS*(BUCKETS-1)/2-1:0]          age_pair;
  logic [BUCKETS-1:0][BUCKETS-1:0]           earlier;     // earlier[i][j]: i opened before j

  // LOOKUP REGISTER
  logic [1:0]                        look_valid;
  logic [1:0][KEY_WIDTH-1:0]         look_key;
  logic [1:0][ENTRY_WIDTH-1:0]       look_entry;
  logic [1:0][BUCKETS-1:0]           look_match;
  logic [1:0]                        look_after;  // key equals the lane A key of the cycle before
  logic                              look_same;   // both lanes carry one key
  logic [BUCKETS-1:0]                changed;     // buckets closed or opened one cycle earlier
  logic [BUCKETS-1:0]                opened;      // bucket opened for that lane A key

  // FLUSH AND TIMEOUT
  logic                      flush_active;
  logic                      flush_served;
  logic [TICK_WIDTH-1:0]     tick_count;
  logic [STAMP_WIDTH-1:0]    now;
  logic [STAMP_WIDTH-1:0]    limit;
  logic                      timeout_on;
  logic                      expire;
  logic [BUCKETS-1:0]        expire_bucket;
  logic [STAMP_WIDTH-1:0]    stamp_oldest;
  logic                      aged_oldest;
  logic [BUCKETS-1:0]        oldest_last;
  logic [BUCKETS-1:0]        oldest_stamped;
  logic [STAMP_WIDTH-1:0]    stamp_last;
  logic                      aged_last;
  logic [BUCKETS-1:0]        changed_last;
  logic                      tick;
  logic                      epoch;

  // LOOKUP STAGE
  logic [1:0][BUCKETS-1:0]     head_match;
  logic [1:0]                  head_after;
  logic                        head_same;
  logic                        head_blocked;
  logic                        take_a;
  logic                        take_b;
  logic                        flush_start;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      head_after[lane] = (head_key[lane] == look_key[0]);
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        head_match[lane][bucket] = open[bucket] && (bucket_key[bucket] == head_key[lane]);
      end
    end
    head_same = (head_key[0] == head_key[1]);
  end

  // A marked head waits until every earlier hit has left the lookup register.
  assign head_blocked = head_flush[0] && !flush_served;
  assign take_a = head_valid[0] && !head_blocked && !flush_active;
  assign take_b = take_a && head_valid[1] && !head_flush[1];
  assign flush_start = !flush_active && (look_valid == 2'b00)
                       && (head_valid[0] ? head_blocked : flush_tail);
  assign flush_tail_clear = flush_start && !head_valid[0];

  // UPDATE STAGE
  logic [BUCKETS-1:0] match_a;
  logic [BUCKETS-1:0] match_b;
  logic               hit_a;
  logic               hit_b;

  // Matches were taken against the state before the last update, so they are
  // corrected here for the buckets that the last update closed or opened.
  assign match_a = (look_match[0] & ~changed) | (look_after[0] ? opened : '0);
  assign match_b = (look_match[1] & ~changed) | (look_after[1] ? opened : '0);
  assign hit_a = |match_a;
  assign hit_b = |match_b;

  // FREE, OLDEST AND FIRST OPEN BUCKETS
  logic [BUCKETS-1:0] free_pick;
  logic [BUCKETS-1:0] first_open;
  logic [BUCKETS-1:0] oldest;
  logic [BUCKETS-1:0] alloc;
  logic               any_free;

  always_comb begin
    logic free_seen;
    logic open_seen;
    free_seen = 1'b0;
    open_seen = 1'b0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      free_pick[bucket] = !open[bucket] && !free_seen;
      first_open[bucket] = open[bucket] && !open_seen;
      free_seen = free_seen || !open[bucket];
      open_seen = open_seen || open[bucket];
    end
    any_free = free_seen;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      oldest[bucket] = open[bucket];
      for (int other = 0; other < BUCKETS; other++) begin
        if (other != bucket && open[other] && !earlier[bucket][other]) begin
          oldest[bucket] = 1'b0;
        end
      end
    end
  end

  assign alloc = any_free ? free_pick : oldest;

  // OPERATION OF THE CYCLE
  logic               timeout_close;
  logic               maintain;
  logic [BUCKETS-1:0] maintain_bucket;
  logic               room;
  logic               lookup;
  logic [BUCKETS-1:0] last_slot;
  logic               a_fills;
  logic               b_fills;
  logic               b_with_a;
  logic               b_alone;
  logic               lookup_b;
  logic [BUCKETS-1:0] target_a;
  logic [BUCKETS-1:0] target_b;
  logic               advance;

  always_comb begin
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      last_slot[bucket] = (bucket_fill[bucket] == FILL_WIDTH'(PAGE_HITS - 1));
    end
  end

  assign room = row_room && close_room;
  assign timeout_close = expire && |(expire_bucket & open & ~changed & ~changed_last);
  assign maintain = room && (flush_active ? |open : timeout_close);
  assign maintain_bucket = flush_active ? first_open : expire_bucket;
  // Every lookup waits for a free page, a hit too, so that the decision does not wait for
  // the match result. Open buckets, the close register and the page queue hold at most
  // BUCKETS + 17 pages, so the free list runs dry only in the cycle after reset.
  assign lookup = look_valid[0] && room && !flush_active && !timeout_close && page_valid;

  assign a_fills = hit_a && |(match_a & last_slot);
  assign b_fills = |(match_b & last_slot);
  assign b_with_a = look_valid[1] && look_same && !a_fills;
  assign b_alone = look_valid[1] && !look_same && hit_a && hit_b && !(a_fills && b_fills);
  assign lookup_b = lookup && (b_with_a || b_alone);
  assign target_a = hit_a ? match_a : alloc;
  assign target_b = look_same ? target_a : match_b;

  assign advance = !look_valid[0] || (lookup && (lookup_b || !look_valid[1]));
  assign pop = advance ? 2'(take_a) + 2'(take_b) : 2'b00;
  assign page_take = lookup && !hit_a;

  // PER-BUCKET UPDATE
  logic [BUCKETS-1:0]                  open_next;
  logic [BUCKETS-1:0]                  fill_load;
  logic [BUCKETS-1:0][FILL_WIDTH-1:0]  fill_next;
  logic [BUCKETS-1:0]                  bucket_new;
  logic [BUCKETS-1:0][SLOTS-1:0]       part_load;
  logic [BUCKETS-1:0][SLOTS-1:0]       part_from_b;

  always_comb begin
    logic                  a_here;
    logic                  b_here;
    logic [FILL_WIDTH-1:0] base;
    logic [FILL_WIDTH:0]   sum;
    logic [1:0]            slot_a;
    logic [1:0]            slot_b;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      a_here = lookup && target_a[bucket];
      b_here = lookup_b && target_b[bucket];
      bucket_new[bucket] = a_here && !hit_a;
      base = bucket_new[bucket] ? '0 : bucket_fill[bucket];
      sum = {1'b0, base} + (FILL_WIDTH+1)'(a_here) + (FILL_WIDTH+1)'(b_here);
      slot_a = base[1:0];
      slot_b = base[1:0] + 2'(a_here);
      fill_load[bucket] = a_here || b_here;
      fill_next[bucket] = sum[FILL_WIDTH-1:0];
      open_next[bucket] = bucket_new[bucket]
                          || (open[bucket] && !((a_here || b_here) && sum[FILL_WIDTH])
                              && !(maintain && maintain_bucket[bucket]));
      for (int slot = 0; slot < SLOTS; slot++) begin
        part_from_b[bucket][slot] = b_here && (slot_b == 2'(slot));
        part_load[bucket][slot] = part_from_b[bucket][slot] || (a_here && slot_a == 2'(slot));
      end
    end
  end

  // CLOSING AND ROW SELECTION
  logic [BUCKETS-1:0]             select_a;
  logic [SLOTS-1:0][ENTRY_WIDTH-1:0] part_a;
  logic [FILL_WIDTH-1:0]          fill_a;
  logic [PAGE_ID_WIDTH-1:0]       page_a;
  logic [KEY_WIDTH-1:0]           key_a;
  logic [SLOTS-1:0][ENTRY_WIDTH-1:0] part_b;
  logic [FILL_WIDTH-1:0]          fill_b;
  logic [PAGE_ID_WIDTH-1:0]       page_b;

  assign select_a = maintain ? maintain_bucket : target_a;

  always_comb begin
    part_a = '0;
    fill_a = '0;
    page_a = '0;
    key_a = '0;
    part_b = '0;
    fill_b = '0;
    page_b = '0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      if (select_a[bucket]) begin
        part_a = part_a | bucket_part[bucket];
        fill_a = fill_a | bucket_fill[bucket];
        page_a = page_a | bucket_page[bucket];
        key_a = key_a | bucket_key[bucket];
      end
      if (match_b[bucket]) begin
        part_b = part_b | bucket_part[bucket];
        fill_b = fill_b | bucket_fill[bucket];
        page_b = page_b | bucket_page[bucket];
      end
    end
  end

  logic                            a_placed;
  logic                            b_placed;
  logic                            short_close;
  logic                            a_closes;
  logic                            b_closes;
  logic                            row_a_valid;
  logic [ENTRIES_PER_ROW-1:0][ENTRY_WIDTH-1:0] row_a;
  logic                            row_b_valid;

  assign a_placed = lookup && hit_a;
  assign b_placed = lookup_b && look_same && hit_a;
  assign short_close = maintain || (lookup && !hit_a && !any_free);
  assign a_closes = a_placed && (fill_a == FILL_WIDTH'(PAGE_HITS - 1)
                                 || (fill_a == FILL_WIDTH'(PAGE_HITS - 2) && b_placed));
  assign b_closes = lookup_b && !look_same && fill_b == FILL_WIDTH'(PAGE_HITS - 1);

  // Entries past the fill count hold stale data and leave as zero.
  always_comb begin
    logic [1:0] slot;
    slot = fill_a[1:0];
    row_a = '0;
    for (int entry = 0; entry < SLOTS; entry++) begin
      if (2'(entry) < slot) begin
        row_a[entry] = part_a[entry];
      end
    end
    if (a_placed) begin
      row_a[slot] = look_entry[0];
    end
    if (b_placed && slot == 2'd2) begin
      row_a[3] = look_entry[1];
    end
  end

  assign row_a_valid = (a_placed && (fill_a[1:0] == 2'd3 || (fill_a[1:0] == 2'd2 && b_placed)))
                       || (short_close && fill_a[1:0] != 2'd0);
  assign row_b_valid = lookup_b && !look_same && fill_b[1:0] == 2'd3;

  // TIMEOUT
  // Buckets time out in the order in which they opened, so only the oldest is checked.
  // The check runs over three cycles (the oldest bucket, its stamp, the compare), and a
  // bucket that changed after its stamp was taken is left out by the two change masks.
  // A limit of ceil(T / 16) + 1 ticks closes a bucket between T and T + 34 cycles after
  // it opened.
  always_comb begin
    stamp_oldest = '0;
    aged_oldest = 1'b0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      if (oldest_last[bucket]) begin
        stamp_oldest = stamp_oldest | bucket_stamp[bucket];
        aged_oldest = aged_oldest | bucket_aged[bucket][1];
      end
    end
  end

  // The stamp difference wraps, so a bucket that has seen the top stamp bit turn twice
  // counts as expired whatever its stamp says. This matters when the timeout is switched on
  // with old buckets open.
  assign tick = (tick_count == '1);
  assign epoch = tick && (now[STAMP_WIDTH-2:0] == '1);

  // REGISTERS
  for (genvar bucket = 0; bucket < BUCKETS; bucket++) begin : g_bucket
    logic [OPEN_WIDTH-1:0] open_fields;

    hsr_gated_register #(.WIDTH(OPEN_WIDTH)) u_open_fields (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .load     (bucket_new[bucket]),
      .d        ({look_key[0], page_id, now}),
      .q        (open_fields)
    );

    assign {bucket_key[bucket], bucket_page[bucket], bucket_stamp[bucket]} = open_fields;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      hsr_gated_register #(.WIDTH(ENTRY_WIDTH)) u_part (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .load     (part_load[bucket][slot]),
        .d        (part_from_b[bucket][slot] ? look_entry[1] : look_entry[0]),
        .q        (bucket_part[bucket][slot])
      );
    end

    // The age order keeps one bit for every pair i < j, and the mirrored pair reads its inverse.
    for (genvar other = 0; other < BUCKETS; other++) begin : g_age
      if (other > bucket) begin : g_stored
        localparam int PAIR = bucket * (2 * BUCKETS - bucket - 1) / 2 + other - bucket - 1;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            age_pair[PAIR] <= 1'b0;
          end else if (bucket_new[bucket]) begin
            age_pair[PAIR] <= 1'b0;
          end else if (bucket_new[other]) begin
            age_pair[PAIR] <= 1'b1;
          end
        end

        assign earlier[bucket][other] = age_pair[PAIR];
        assign earlier[other][bucket] = !age_pair[PAIR];
      end else if (other == bucket) begin : g_self
        assign earlier[bucket][other] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      bucket_fill <= '0;
      bucket_aged <= '0;
    end else begin
      open <= open_next;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        if (fill_load[bucket]) begin
          bucket_fill[bucket] <= fill_next[bucket];
        end
        if (bucket_new[bucket]) begin
          bucket_aged[bucket] <= '0;
        end else if (epoch) begin
          bucket_aged[bucket] <= {bucket_aged[bucket][0], 1'b1};
        end
      end
    end
  end

  // LOOKUP REGISTER UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= '0;
      look_key <= '0;
      look_entry <= '0;
      look_match <= '0;
      look_after <= '0;
      look_same <= 1'b0;
      changed <= '0;
      opened <= '0;
    end else begin
      if (advance) begin
        look_valid <= {take_b, take_a};
        look_key <= head_key;
        look_entry <= head_entry;
        look_match <= head_match;
        look_after <= head_after;
        look_same <= head_same;
      end else if (lookup) begin
        // lane B waits a cycle and moves to lane A
        look_valid <= 2'b01;
        look_key[0] <= look_key[1];
        look_entry[0] <= look_entry[1];
        look_match[0] <= match_b;
        look_after[0] <= look_same;
        look_same <= 1'b0;
      end else begin
        look_match <= {match_b, match_a};
        look_after <= 2'b00;
      end
      changed <= (open ^ open_next) | bucket_new;
      opened <= bucket_new;
    end
  end

  // FLUSH, TIMEOUT AND OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_served <= 1'b0;
      tick_count <= '0;
      now <= '0;
      limit <= '0;
      timeout_on <= 1'b0;
      oldest_last <= '0;
      oldest_stamped <= '0;
      stamp_last <= '0;
      aged_last <= '0;
      changed_last <= '0;
      expire <= 1'b0;
      expire_bucket <= '0;
      row_valid <= '0;
      row_data <= '0;
      row_page <= '0;
      row_index <= '0;
      close_valid <= 1'b0;
      close_page <= '0;
      close_count <= '0;
      close_key <= '0;
    end else begin
      flush_active <= flush_start || (flush_active && |open);
      if (flush_start && head_valid[0]) begin
        flush_served <= 1'b1;
      end else if (pop != 2'b00) begin
        flush_served <= 1'b0;
      end

      tick_count <= tick_count + 1'b1;
      if (tick) begin
        now <= now + 1'b1;
      end
      timeout_on <= (config_timeout != '0);
      limit <= STAMP_WIDTH'((17'(config_timeout) + 17'd15) >> 4) + 1'b1;
      oldest_last <= oldest;
      oldest_stamped <= oldest_last & open;
      stamp_last <= stamp_oldest;
      aged_last <= aged_oldest;
      changed_last <= changed;
      expire <= timeout_on && |oldest_stamped && (aged_last || (now - stamp_last) >= limit);
      expire_bucket <= oldest_stamped;

      row_valid <= {row_b_valid, row_a_valid};
      row_data[0] <= row_a;
      row_data[1] <= {look_entry[1], part_b};
      row_page <= {page_b, page_a};
      row_index <= {fill_b[FILL_WIDTH-1:2], fill_a[FILL_WIDTH-1:2]};

      close_valid <= a_closes || b_closes || short_close;
      close_page <= b_closes ? page_b : page_a;
      close_count <= (a_closes || b_closes) ? COUNT_WIDTH'(PAGE_HITS) : COUNT_WIDTH'(fill_a);
      close_key <= b_closes ? look_key[1] : key_a;
    end
  end

endmodule
