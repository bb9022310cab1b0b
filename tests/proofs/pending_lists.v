  // reads of bank 1's pending pair
  localparam E = MISS_ENTRIES;

  reg started = 1'b0;
  reg [63:0] read_since_write = 64'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (pend_ce[1])
      read_since_write[pend_addr[1]] <= ~pend_we[1];
  end

  wire ok_read = ~pend_ce[1] | pend_we[1] | ~read_since_write[pend_addr[1]];

  // unit state
  wire [63:0]    free1 = u_pending.g_bank[1].free;
  wire [383:0]   next1;
  wire [63:0]    flush1;
  wire [E*6-1:0] head;
  wire [E-1:0]   own1;

  genvar i;
  genvar e;
  genvar c;
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_probe_index
      assign next1[6*i +: 6] = u_pending.g_bank[1].next[i];
      assign flush1[i] = u_pending.g_bank[1].g_entry[i].value[17];
    end
    for (e = 0; e < E; e = e + 1) begin : g_probe_entry
      assign head[6*e +: 6] = u_mshr.head[e];
      assign own1[e] = entry_valid[e] & entry_window[16*e] & entry_nonempty[e];
    end
  endgenerate

  // replays of bank 1 in cycles 2 to 4
  wire       r2 = g_bank[1].u_bank.u_arb.s2_valid & (g_bank[1].u_bank.u_arb.s2_kind[2:1] == 2'b01);
  wire [5:0] i2 = g_bank[1].u_bank.u_arb.s2_index;
  wire       p2 = r2 & ~g_bank[1].u_bank.u_arb.s2_kind[0];
  wire       r3 = g_bank[1].u_bank.u_lookup.s3_valid & (g_bank[1].u_bank.u_lookup.s3_kind[2:1] == 2'b01);
  wire [5:0] i3 = g_bank[1].u_bank.u_lookup.s3_index;
  wire       p3 = r3 & ~g_bank[1].u_bank.u_lookup.s3_kind[0];
  wire       r4 = g_bank[1].u_bank.u_lookup.s4_valid & (g_bank[1].u_bank.u_lookup.s4_kind[2:1] == 2'b01);
  wire [5:0] i4 = g_bank[1].u_bank.u_lookup.s4_index;
  wire       park4 = g_bank[1].u_bank.u_ctx_update.park4;
  wire [5:0] park4_index = i4;

  // Each pending index of bank 1 that sits in a miss entry's list has its entry and its
  // place from the head. This state is kept beside the design and checked against it.
  reg [63:0]    member;
  reg [383:0]   owner;
  reg [383:0]   rank;
  reg [E*7-1:0] count;

  wire [5:0]  owner_of [0:63];
  wire [5:0]  rank_of [0:63];
  wire [5:0]  next_of [0:63];
  wire [6:0]  count_of [0:E-1];
  wire [5:0]  head_of [0:E-1];
  wire [5:0]  tail_of [0:E-1];
  wire [15:0] window_of [0:E-1];

  generate
    for (i = 0; i < 64; i = i + 1) begin : g_view_index
      assign owner_of[i] = owner[6*i +: 6];
      assign rank_of[i] = rank[6*i +: 6];
      assign next_of[i] = next1[6*i +: 6];
    end
    for (e = 0; e < E; e = e + 1) begin : g_view_entry
      assign count_of[e] = count[7*e +: 7];
      assign head_of[e] = head[6*e +: 6];
      assign tail_of[e] = entry_tail[6*e +: 6];
      assign window_of[e] = entry_window[16*e +: 16];
    end
  endgenerate

  wire       pop = b_replay_grant[1];
  wire [5:0] pop_entry = replay_entry[11:6];
  wire [5:0] pop_index = replay_index[11:6];
  wire       grow = b_pend_alloc[1];
  wire       fresh = b_alloc_valid[1];
  wire [5:0] grow_index = free_index[11:6];
  wire [5:0] grow_entry = fresh ? free_high : b_park_entry[11:6];
  wire [6:0] grow_count = count_of[grow_entry];
  wire [6:0] grow_rank = (fresh | ~entry_nonempty[grow_entry]) ? 7'd0 :
                         grow_count - {6'd0, pop & (pop_entry == grow_entry)};

  integer k;
  integer x;
  integer y;
  always @(posedge clk) begin
    if (!core_rst_n) begin
      member <= 64'd0;
      count <= {(E*7){1'b0}};
    end else begin
      for (k = 0; k < 64; k = k + 1) begin
        if (pop & member[k] & (owner[6*k +: 6] == pop_entry))
          rank[6*k +: 6] <= rank[6*k +: 6] - 6'd1;
        if (pop & (pop_index == k))
          member[k] <= 1'b0;
        if (grow & (grow_index == k)) begin
          member[k] <= 1'b1;
          owner[6*k +: 6] <= grow_entry;
          rank[6*k +: 6] <= grow_rank[5:0];
        end
      end
      for (k = 0; k < E; k = k + 1) begin
        if (fresh & (free_high == k))
          count[7*k +: 7] <= {6'd0, grow};
        else if (grow & (grow_entry == k))
          count[7*k +: 7] <= grow_rank + 7'd1;
        else if (pop & (pop_entry == k))
          count[7*k +: 7] <= count[7*k +: 7] - 7'd1;
      end
    end
  end

  // list shape
  wire [63:0] ok_free;
  wire [63:0] ok_owner;
  wire [63:0] ok_link;
  wire [63:0] ok_rank;
  wire [63:0] ok_unread;
  wire [E-1:0] ok_ends;

  generate
    for (i = 0; i < 64; i = i + 1) begin : g_index
      wire [5:0] o = owner_of[i];
      wire [5:0] r = rank_of[i];
      wire [5:0] n = next_of[i];
      assign ok_free[i] = ~member[i] | ~free1[i];
      assign ok_owner[i] = ~member[i] | ((o < E) & own1[o]);
      assign ok_link[i] = ~member[i] | (i == tail_of[o]) |
                          (member[n] & (owner_of[n] == o) & (rank_of[n] == r + 6'd1));
      assign ok_rank[i] = ~member[i] | ({1'b0, r} < count_of[o]);
      assign ok_unread[i] = ~member[i] | flush1[i] | (park4 & (park4_index == i)) | ~read_since_write[i];
    end
    for (e = 0; e < E; e = e + 1) begin : g_entry
      wire [5:0] h = head_of[e];
      wire [5:0] t = tail_of[e];
      assign ok_ends[e] = ~own1[e] |
                          (member[h] & (owner_of[h] == e) & (rank_of[h] == 6'd0) &
                           member[t] & (owner_of[t] == e) & ({1'b0, rank_of[t]} + 7'd1 == count_of[e]));
    end
  endgenerate

  wire ok_flight = (~r2 | (~free1[i2] & ~member[i2])) &
                   (~r3 | (~free1[i3] & ~member[i3])) &
                   (~r4 | (~free1[i4] & ~member[i4])) &
                   (~(r2 & r3) | (i2 != i3)) &
                   (~(r2 & r4) | (i2 != i4)) &
                   (~(r3 & r4) | (i3 != i4)) &
                   (~park4 | (member[park4_index] & ~flush1[park4_index])) &
                   (~p2 | ~read_since_write[i2]) &
                   (~p3 | ~read_since_write[i3]);

  // picks and offers
  wire [1:0] pk_valid = u_mshr.pk_valid;
  wire [1:0] rp_valid = u_mshr.rp_valid;
  wire [11:0] pk_entry = {u_mshr.pk_entry[1], u_mshr.pk_entry[0]};
  wire [11:0] rp_entry = replay_entry;
  wire [5:0] pk1 = pk_entry[11:6];
  wire [5:0] rp1 = rp_entry[11:6];
  wire [1:0] ok_offer;

  generate
    for (c = 0; c < 2; c = c + 1) begin : g_offer
      wire [5:0] pe = pk_entry[6*c +: 6];
      wire [5:0] re = rp_entry[6*c +: 6];
      assign ok_offer[c] = (~pk_valid[c] | ((pe < E) & entry_valid[pe] & entry_nonempty[pe] & (window_of[pe][0] == c))) &
                           (~rp_valid[c] | ((re < E) & entry_valid[re] & entry_nonempty[re] & (window_of[re][0] == c))) &
                           (~(pk_valid[c] & rp_valid[c]) | (pe != re));
    end
  endgenerate

  wire ok_offer1 = (~pk_valid[1] | (cand_index[11:6] == head_of[pk1])) &
                   (~rp_valid[1] | ((replay_index[11:6] == head_of[rp1]) & (replay_flush[1] == flush1[replay_index[11:6]])));

  // one miss entry per window
  reg ok_unique;
  always @* begin
    ok_unique = 1'b1;
    for (x = 0; x < E; x = x + 1)
      for (y = x + 1; y < E; y = y + 1)
        if (entry_valid[x] & entry_valid[y] & (window_of[x] == window_of[y]))
          ok_unique = 1'b0;
  end

  // lookups in cycles 3 and 4 of each bank
  wire [1:0] ok_lookup;
  wire ok_lookup1;

  generate
    for (c = 0; c < 2; c = c + 1) begin : g_lookup
      wire        s2_new = g_bank[c].u_bank.u_arb.s2_valid & (g_bank[c].u_bank.u_arb.s2_kind[2:1] == 2'b00);
      wire [15:0] s2_window = g_bank[c].u_bank.u_arb.s2_window;
      wire        s3_new = g_bank[c].u_bank.u_lookup.s3_valid & (g_bank[c].u_bank.u_lookup.s3_kind[2:1] == 2'b00);
      wire [15:0] s3_window = g_bank[c].u_bank.u_lookup.s3_window;
      wire [15:0] s4_window = g_bank[c].u_bank.u_lookup.s4_window;
      wire        claim = g_bank[c].u_bank.u_lookup.prev_claim;
      wire [5:0]  pe = g_bank[c].u_bank.u_lookup.prev_entry;
      wire        same = g_bank[c].u_bank.u_lookup.s3_same_window;
      wire        behind = claim & same;
      wire        found = g_bank[c].u_bank.u_lookup.s3_found;
      wire [5:0]  fe = g_bank[c].u_bank.u_lookup.s3_found_entry;
      reg         taken;
      always @* begin
        taken = 1'b0;
        for (k = 0; k < E; k = k + 1)
          taken = taken | (entry_valid[k] & (window_of[k] == s3_window));
      end
      assign ok_lookup[c] = (~s2_new | (s2_window[0] == c)) &
                            (~s3_new | (s3_window[0] == c)) &
                            (~claim | (s4_window[0] == c)) &
                            (same == (s3_window == s4_window)) &
                            (~claim | ((pe < E) & entry_valid[pe] & (window_of[pe] == s4_window))) &
                            (~(s3_new & found & ~behind) | ((fe < E) & entry_valid[fe] & (window_of[fe] == s3_window))) &
                            (~(s3_new & ~found & ~behind) | ~taken);
    end
  endgenerate

  wire       found1 = g_bank[1].u_bank.u_lookup.s3_found;
  wire       behind1 = g_bank[1].u_bank.u_lookup.prev_claim & g_bank[1].u_bank.u_lookup.s3_same_window;
  wire       s3_new1 = g_bank[1].u_bank.u_lookup.s3_valid & (g_bank[1].u_bank.u_lookup.s3_kind[2:1] == 2'b00);
  wire [5:0] fe1 = g_bank[1].u_bank.u_lookup.s3_found_entry;
  wire [5:0] ft1 = g_bank[1].u_bank.u_lookup.s3_found_tail;
  wire       fn1 = g_bank[1].u_bank.u_lookup.s3_found_nonempty;
  wire [5:0] pe1 = g_bank[1].u_bank.u_lookup.prev_entry;
  wire       claim1 = g_bank[1].u_bank.u_lookup.prev_claim;
  wire       linked1 = g_bank[1].u_bank.u_lookup.prev_linked;
  wire [5:0] pi1 = g_bank[1].u_bank.u_lookup.prev_index;
  wire       via_found = s3_new1 & found1 & ~behind1;

  assign ok_lookup1 = (~(via_found & entry_nonempty[fe1]) | (fn1 & (ft1 == tail_of[fe1]))) &
                      (~(via_found & fn1 & ~entry_nonempty[fe1]) | ~member[ft1]) &
                      (~(claim1 & linked1) | (entry_nonempty[pe1] & (tail_of[pe1] == pi1))) &
                      (~(claim1 & ~linked1) | ~entry_nonempty[pe1]);

  // reservation counts
  wire [1:0] s2_new = {g_lookup[1].s2_new, g_lookup[0].s2_new};
  wire [1:0] s3_new = {g_lookup[1].s3_new, g_lookup[0].s3_new};

  // Valid and released miss entries and used pending indexes are counted up to each
  // position and the counts kept as they change, so that each step is checked per bit.
  // A popcount of the whole vector leaves the solver without a result.
  wire [E-1:0]   release_now = u_mshr.release_now;
  wire [E-1:0]   release_q = u_mshr.release_q;
  wire [1:0]     alloc_valid = b_alloc_valid;
  reg  [E*5-1:0] releasing_upto;
  reg  [E*5-1:0] valid_upto;
  reg  [E*5-1:0] released_upto;
  wire [E-1:0]   ok_valid_upto;

  always @* begin
    for (k = 0; k < E; k = k + 1)
      releasing_upto[5*k +: 5] = (k == 0 ? 5'd0 : releasing_upto[5*(k-1) +: 5]) + {4'd0, release_now[k]};
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      valid_upto <= {(E*5){1'b0}};
      released_upto <= {(E*5){1'b0}};
    end else begin
      for (k = 0; k < E; k = k + 1) begin
        valid_upto[5*k +: 5] <= valid_upto[5*k +: 5] - releasing_upto[5*k +: 5] +
                                {4'd0, alloc_valid[0] & (free_low <= k)} + {4'd0, alloc_valid[1] & (free_high <= k)};
        released_upto[5*k +: 5] <= releasing_upto[5*k +: 5];
      end
    end
  end

  generate
    for (e = 0; e < E; e = e + 1) begin : g_valid_upto
      if (e == 0) begin : g_first
        assign ok_valid_upto[e] = (valid_upto[4:0] == {4'd0, entry_valid[0]}) &
                                  (released_upto[4:0] == {4'd0, release_q[0]}) & ~(entry_valid[0] & release_q[0]);
      end else begin : g_next
        assign ok_valid_upto[e] = (valid_upto[5*e +: 5] == valid_upto[5*(e-1) +: 5] + {4'd0, entry_valid[e]}) &
                                  (released_upto[5*e +: 5] == released_upto[5*(e-1) +: 5] + {4'd0, release_q[e]}) &
                                  ~(entry_valid[e] & release_q[e]);
      end
    end
  endgenerate

  wire [7:0] valid_entries = {3'd0, valid_upto[5*(E-1) +: 5]};
  wire [7:0] released = {3'd0, released_upto[5*(E-1) +: 5]};

  reg  [447:0] used_upto;
  wire [63:0]  ok_used;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      used_upto <= 448'd0;
    end else begin
      for (k = 0; k < 64; k = k + 1)
        used_upto[7*k +: 7] <= used_upto[7*k +: 7] + {6'd0, grow & (grow_index <= k)} -
                               {6'd0, b_pend_release[1] & (b_pend_release_index[11:6] <= k)};
    end
  end

  generate
    for (i = 0; i < 64; i = i + 1) begin : g_used
      if (i == 0) begin : g_first
        assign ok_used[i] = used_upto[6:0] == {6'd0, ~free1[0]};
      end else begin : g_next
        assign ok_used[i] = used_upto[7*i +: 7] == used_upto[7*(i-1) +: 7] + {6'd0, ~free1[i]};
      end
    end
  endgenerate

  wire [7:0] used1 = {1'b0, used_upto[7*63 +: 7]};

  wire [7:0] pend_sum = {1'b0, u_reserve.pend1} + {7'd0, u_reserve.cancel_q[1]} + {7'd0, u_reserve.ret_pend_q[1]} +
                        {7'd0, u_reserve.pend_freed_q[1]} + {7'd0, s2_new[1]} + {7'd0, s3_new[1]} + used1;
  wire [7:0] miss_sum = {1'b0, u_reserve.miss} + {7'd0, u_reserve.cancel_q[0]} + {7'd0, u_reserve.cancel_q[1]} +
                        {7'd0, u_reserve.ret_miss_q[0]} + {7'd0, u_reserve.ret_miss_q[1]} +
                        {2'd0, u_mshr.release_count_q} + released +
                        {7'd0, s2_new[0]} + {7'd0, s2_new[1]} + {7'd0, s3_new[0]} + {7'd0, s3_new[1]} + valid_entries;
  wire ok_pend_count = (pend_sum == 8'd64) & (u_reserve.pend1_one == (u_reserve.pend1 != 7'd0));
  wire ok_miss_count = (released == {2'd0, u_mshr.release_sum}) & (miss_sum == E) & (u_reserve.miss_one == (u_reserve.miss != 7'd0)) &
                       (u_reserve.miss_two == (u_reserve.miss >= 7'd2));

  reg ok_members;
  always @* begin
    ok_members = 1'b1;
    for (x = 0; x < 64; x = x + 1)
      for (y = x + 1; y < 64; y = y + 1)
        if (member[x] & member[y] & (owner[6*x +: 6] == owner[6*y +: 6]) & (rank[6*x +: 6] == rank[6*y +: 6]))
          ok_members = 1'b0;
  end

  always @* begin
    if (started) begin
      assert (ok_read);
      assert (&ok_used);
      assert (ok_pend_count);
      assert (&ok_valid_upto);
      assert (ok_miss_count);
      assert (ok_unique);
      assert (&ok_lookup);
      assert (ok_lookup1);
      assert (&ok_offer);
      assert (ok_offer1);
      assert (ok_flight);
      assert (&ok_free);
      assert (&ok_owner);
      assert (&ok_ends);
      assert (&ok_link);
      assert (&ok_rank);
      assert (ok_members);
      assert (&ok_unread);
    end
  end

