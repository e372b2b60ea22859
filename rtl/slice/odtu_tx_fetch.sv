// Transmit staging: words fetched ahead for each slot and the read requests to the tx store.
// Every data word gets an entry in its slot's ring of six, which also holds the word's row, lap
// and bank, and the bank lists carry only entry numbers. Requests go out one a cycle, own bank
// first. A word further ahead of the line than its slot's window, or a read that finds the word
// not yet written, is parked, and each slot asks again only for its oldest parked word, at the
// front of its bank list. When the line reaches a word that has not arrived, zeros are sent and
// the request becomes a consume, so its row empties.
module odtu_tx_fetch
  import odtu_pkg::*;
#(
  parameter int RETRY_DEPTH = 4,
  parameter int RUN_DELAY = 5,
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 restart,
  input  logic                 fetch_running,
  input  logic                 tx_enable,

  input  logic                 gen_valid,
  input  logic                 gen_data,
  input  logic [4:0]           gen_slot,
  input  logic [TRIB_BITS-1:0] gen_trib,
  input  logic [1:0]           gen_bank,
  input  logic [ROW_BITS-1:0]  gen_row,
  input  logic [LAP_BITS-1:0]  gen_lap,
  input  logic [2:0]           gen_window,
  input  logic                 gen_restart,
  input  logic                 mf_start,
  input  logic [SLOTS-1:0]     restart_slots,
  output logic                 fetch_hold,

  input  logic [1:0]           owner,
  input  logic                 grant,
  input  logic                 resp_hit,
  input  logic [WORD_BITS-1:0] resp_data,

  output logic                 req_valid,
  output logic                 req_consume,
  output logic                 req_stale,
  output logic [1:0]           req_bank,
  output logic [ROW_BITS-1:0]  req_row,
  output logic [LAP_BITS-1:0]  req_lap,
  output logic [TRIB_BITS-1:0] req_trib,
  output logic [7:0]           backlog,

  input  logic                 line_payload,
  input  logic [4:0]           line_slot,
  input  logic                 line_running,
  input  logic                 line_mf_start,
  input  logic                 timing_valid,
  output logic                 line_hit,
  output logic [WORD_BITS-1:0] line_data,
  output logic                 underrun,
  output logic                 alloc_fail
);

  localparam int RING = 6;
  localparam int ENTRIES = 128;
  localparam int USED_ENTRIES = RING * SLOTS;
  localparam int SPARES = ENTRIES - USED_ENTRIES;
  localparam int REQ_BITS = 7;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] QUEUED = 2'd1;
  localparam logic [1:0] ISSUED = 2'd2;
  localparam logic [1:0] FILLED = 2'd3;

  function automatic logic [6:0] ring_base(input logic [4:0] slot);
    return {slot, 2'b00} + {1'b0, slot, 1'b0};
  endfunction

  logic [ENTRIES-1:0][1:0] state;
  logic [ENTRIES-1:0]      dead;
  logic [ENTRIES-1:0]      parked;
  logic [ENTRIES-1:0]      stale;

  // Outcomes and lookups that earlier sections use
  logic [COUNT_BITS-1:0] queue_count [BANKS];
  logic [6:0]            check_entry;
  logic                  check_miss;
  logic [6:0]            settle_entry;
  logic                  settle_lost;
  logic                  settle_free;
  logic                  check_filled;
  logic                  pool_room;
  logic [SLOTS-1:0]      slot_near;
  logic                  new_old;

  // Run flag alongside the generator pipeline
  logic [RUN_DELAY-1:0] run_pipe;
  logic                 grant_d1;
  logic                 grant_d2;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      run_pipe <= '0;
    end else begin
      run_pipe <= {run_pipe[RUN_DELAY-2:0], fetch_running && tx_enable};
    end
  end

  // Slot rings and decision lists
  logic [SLOTS-1:0][2:0] ring_write;
  logic [SLOTS-1:0][2:0] ring_read;
  logic [7:0]            decision [SLOTS];
  logic [SLOTS-1:0][3:0] decision_write;
  logic [SLOTS-1:0][3:0] decision_read;
  logic [SLOTS-1:0]      ring_low;
  logic [SLOTS-1:0]      ring_full;

  // Ring entry lookup, one stage ahead of the allocation
  // The entry states are a cycle old here, so an entry that the line reads or whose consume is
  // granted in the lookup cycle is taken as free. Seen as taken, it sent its word to a spare,
  // and with every spare busy the word got no consume at all. No other word of the same slot
  // can allocate in between.
  logic                 new_push;
  logic                 new_data;
  logic                 new_free;
  logic [4:0]           new_slot;
  logic [TRIB_BITS-1:0] new_trib;
  logic [1:0]           new_bank;
  logic [ROW_BITS-1:0]  new_row;
  logic [LAP_BITS-1:0]  new_lap;
  logic [6:0]           new_entry;
  logic [6:0]           look_entry;
  logic [2:0]           look_distance;
  logic [2:0]           new_distance;
  logic [2:0]           new_window;
  logic                 new_restart;

  // The distance of a new word is the number of its slot's words still held, so it counts the
  // missing words that the line has passed but whose consumes have not settled.
  logic [2:0]           look_write;
  logic [RING-1:0]      look_held;
  logic [RING-1:0]      look_fresh;
  logic                 look_free;
  logic                 look_freeing;

  always_comb begin
    look_write = '0;
    look_held = '0;
    look_fresh = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (gen_slot == 5'(slot)) begin
        look_write = look_write | ring_write[slot];
        for (int step = 0; step < RING; step++) begin
          look_held[step] = look_held[step] | (state[slot * RING + step] != FREE);
          look_fresh[step] = look_fresh[step] | (state[slot * RING + step] != FREE && !stale[slot * RING + step]);
        end
      end
    end
    look_entry = ring_base(gen_slot) + {4'd0, look_write};
    look_freeing = (check_filled && check_entry == look_entry) || (settle_free && settle_entry == look_entry);
    look_free = (!look_held[look_write] || look_freeing) && !(|(ring_full & (SLOTS'(1) << gen_slot)));
    look_distance = '0;
    for (int step = 0; step < RING; step++) begin
      look_distance = look_distance + 3'(look_fresh[step]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      new_push <= 1'b0;
    end else begin
      new_push <= gen_valid && run_pipe[RUN_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    new_data <= gen_data;
    new_free <= look_free;
    new_slot <= gen_slot;
    new_trib <= gen_trib;
    new_bank <= gen_bank;
    new_row <= gen_row;
    new_lap <= gen_lap;
    new_entry <= look_entry;
    new_distance <= look_distance;
    new_window <= gen_window;
    new_restart <= gen_restart;
  end

  // Refusals in a row of each slot's reads, reset by any word found in the store. From the
  // third one on, the slot's new words are parked when fetched, since they cannot be in the
  // store before its oldest. From the sixth on (about 120 cycles without data) the slot is
  // starved and asks for nothing. Each of its words is consumed when the line passes it, and a
  // consume that finds its word written ends the starving, so a starved or frozen tributary
  // costs exactly one request per word and needs no probe reads to notice the fabric again.
  localparam int PARK_REFUSALS = 3;
  localparam int STARVE_REFUSALS = 6;
  localparam int SPREAD_REFUSALS = 5;

  logic [SLOTS-1:0][3:0] slot_refusals;
  logic                  new_parks;

  always_comb begin
    new_parks = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (new_slot == 5'(slot) && slot_refusals[slot] >= 4'(PARK_REFUSALS)) begin
        new_parks = 1'b1;
      end
    end
  end

  // A data word that found its ring full is listed through one of the spare entries above the
  // rings as a consume, so that its store row still empties.
  logic       gen_push;
  logic       gen_alloc;
  logic       gen_spare;
  logic       gen_park;
  logic       gen_list;
  logic [6:0] gen_request;
  logic [6:0] gen_entry;
  logic [6:0] spare_entry;

  // A list that is nearly full takes no new word, which is parked instead. The room is registered
  // and leaves four places, since a list can grow by two in a cycle.
  logic [BANKS-1:0] bank_room;
  logic             list_room;
  logic             spare_free;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_room[bank] <= queue_count[bank] < COUNT_BITS'(QUEUE_DEPTH - 4);
    end
  end

  always_comb begin
    list_room = bank_room[new_bank];
    gen_push = new_push;
    gen_entry = new_entry;
    gen_alloc = new_push && new_data && new_free;
    gen_park = gen_alloc && (!list_room || (!new_old && (new_distance >= new_window || (new_parks && !new_restart))));
    gen_spare = new_push && new_data && !new_free && spare_free;
    gen_list = (gen_alloc && !gen_park) || (gen_spare && list_room);
    gen_request = gen_alloc ? gen_entry : spare_entry;
  end

  // Restart of a slot
  // Once the top has written a restart into a slot, each old word that the slot fetches is listed
  // at once as a consume with req_stale, which the top counts without marking a row. Left for the
  // line, these consumes would take the request slots that the first new words need. The words
  // still held at the fetch side's multiframe start are marked stale there and consumed when the
  // line reaches them. Marked only with the first new word, a slot that waited behind fetch_hold
  // could still read an old word into a restarted row.
  logic             restart_load;
  logic [SLOTS-1:0] restart_wait;

  assign restart_load = new_push && new_restart;
  assign new_old = (restart_slots[new_slot] || restart_wait[new_slot]) && !new_restart;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      restart_wait <= '0;
    end else if (mf_start) begin
      restart_wait <= restart_slots;
    end else if (restart_load) begin
      restart_wait[new_slot] <= 1'b0;
    end
  end

  // Spare entries
  // A spare stays busy until its consume has been granted, so its fields are never overwritten
  // while the request waits. One that could not be listed, or lost while the retry FIFO was full,
  // waits to be put at the front of its bank list again.
  logic [SPARES-1:0] spare_busy;
  logic [SPARES-1:0] spare_waiting;
  logic [2:0]        spare_index;
  logic [SPARES-1:0] spare_take;
  logic [SPARES-1:0] spare_done;
  logic [SPARES-1:0] spare_lost;
  logic [2:0]        waiting_index;
  logic              spare_want;
  logic              spare_go;

  always_comb begin
    spare_free = !(&spare_busy);
    spare_index = '0;
    for (int spare = SPARES - 1; spare >= 0; spare--) begin
      if (!spare_busy[spare]) begin
        spare_index = 3'(spare);
      end
    end
    spare_entry = 7'(USED_ENTRIES) + {4'd0, spare_index};
    waiting_index = '0;
    for (int spare = SPARES - 1; spare >= 0; spare--) begin
      if (spare_waiting[spare]) begin
        waiting_index = 3'(spare);
      end
    end
    spare_want = |spare_waiting;
  end

  always_comb begin
    for (int spare = 0; spare < SPARES; spare++) begin
      spare_take[spare] = gen_spare && spare_index == 3'(spare);
      spare_done[spare] = settle_free && settle_entry == 7'(USED_ENTRIES + spare);
      spare_lost[spare] = settle_lost && !pool_room && settle_entry == 7'(USED_ENTRIES + spare);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      spare_busy <= '0;
      spare_waiting <= '0;
    end else begin
      for (int spare = 0; spare < SPARES; spare++) begin
        if (spare_take[spare]) begin
          spare_busy[spare] <= 1'b1;
          spare_waiting[spare] <= !list_room;
        end
        if (spare_done[spare]) begin
          spare_busy[spare] <= 1'b0;
        end
        if (spare_lost[spare]) begin
          spare_waiting[spare] <= 1'b1;
        end
        if (spare_go && waiting_index == 3'(spare)) begin
          spare_waiting[spare] <= 1'b0;
        end
      end
    end
  end

  // Request fields of every entry
  logic [ENTRIES-1:0][ROW_BITS-1:0]  entry_row;
  logic [ENTRIES-1:0][LAP_BITS-1:0]  entry_lap;
  logic [ENTRIES-1:0][1:0]           entry_bank;
  logic [SLOTS-1:0][TRIB_BITS-1:0]   slot_trib;
  logic [SPARES-1:0][TRIB_BITS-1:0]  spare_trib;
  logic [SPARES-1:0][4:0]            spare_slot;

  always_ff @(posedge clk) begin
    if (gen_alloc || gen_spare) begin
      entry_row[gen_request] <= new_row;
      entry_lap[gen_request] <= new_lap;
      entry_bank[gen_request] <= new_bank;
      if (gen_alloc) begin
        slot_trib[new_slot] <= new_trib;
      end else begin
        spare_trib[gen_request[2:0]] <= new_trib;
        spare_slot[gen_request[2:0]] <= new_slot;
      end
    end
  end

  function automatic logic [4:0] entry_slot(input logic [6:0] entry);
    return 5'(entry / 7'(RING));
  endfunction

  // Line pop
  logic       pop_valid;
  logic [6:0] pop_entry;
  logic [7:0] pop_list;
  logic [2:0] pop_index;
  logic       pop_bit;

  logic [3:0] pop_write;
  logic [3:0] pop_read;
  logic [2:0] pop_ring;

  always_comb begin
    pop_write = '0;
    pop_read = '0;
    pop_list = '0;
    pop_ring = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (line_slot == 5'(slot)) begin
        pop_write = pop_write | decision_write[slot];
        pop_read = pop_read | decision_read[slot];
        pop_list = pop_list | decision[slot];
        pop_ring = pop_ring | ring_read[slot];
      end
    end
    pop_valid = line_payload && line_running && pop_write != pop_read;
    pop_index = 3'(pop_read);
    pop_bit = pop_list[pop_index];
    pop_entry = ring_base(line_slot) + {4'd0, pop_ring};
  end

  // An entry consumed ahead of the line is free before the line has passed it, so a full ring is
  // flagged apart from the entry states. Otherwise a new word could take the entry and be sent in
  // place of the old one.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      ring_full <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pop_valid && pop_bit && line_slot == 5'(slot)) begin
          ring_full[slot] <= 1'b0;
        end else if (gen_alloc && new_slot == 5'(slot) &&
                     ((ring_write[slot] == 3'(RING - 1)) ? 3'd0 : ring_write[slot] + 3'd1) == ring_read[slot]) begin
          ring_full[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        ring_write[slot] <= '0;
        ring_read[slot] <= '0;
        decision_write[slot] <= '0;
        decision_read[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (gen_push && new_slot == 5'(slot)) begin
          decision_write[slot] <= decision_write[slot] + 4'd1;
          if (gen_alloc) begin
            ring_write[slot] <= (ring_write[slot] == 3'(RING - 1)) ? 3'd0 : ring_write[slot] + 3'd1;
          end
        end
        if (pop_valid && line_slot == 5'(slot)) begin
          decision_read[slot] <= decision_read[slot] + 4'd1;
          if (pop_bit) begin
            ring_read[slot] <= (ring_read[slot] == 3'(RING - 1)) ? 3'd0 : ring_read[slot] + 3'd1;
          end
        end
      end
    end
  end

  logic [2:0] push_index;

  always_comb begin
    push_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (new_slot == 5'(slot)) begin
        push_index = push_index | 3'(decision_write[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (gen_push && new_slot == 5'(slot)) begin
        decision[slot][push_index] <= gen_alloc;
      end
    end
  end

  // Throttle: a slot with fewer than two free ring entries, or more than half the spares busy,
  // holds the fetch side. An entry whose consume is on its way counts as free. Were it to hold
  // the fetch side, a starved slot, whose ring is always full, would drain the lead of the whole
  // slice. A word that finds such an entry still taken goes out as a consume, which it would have
  // become anyway. Long bank lists hold nothing: a word whose list is nearly full is parked and
  // asked for later, since a hold in the middle of a back-to-back frame costs lead that the frame
  // never gives back.
  logic                  spare_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_low <= '0;
      spare_low <= 1'b0;
      fetch_hold <= 1'b0;
    end else begin
      spare_low <= $countones(spare_busy) > SPARES / 2;
      for (int slot = 0; slot < SLOTS; slot++) begin
        ring_low[slot] <= 1'b0;
        for (int step = 0; step < RING; step++) begin
          if (ring_write[slot] == 3'(step) &&
              ((state[slot * RING + step] != FREE && !dead[slot * RING + step]) ||
               (state[slot * RING + (step + 1) % RING] != FREE && !dead[slot * RING + (step + 1) % RING]))) begin
            ring_low[slot] <= 1'b1;
          end
        end
      end
      fetch_hold <= (|ring_low) || spare_low;
    end
  end

  // Bank lists
  logic                queue_push [BANKS];
  logic                queue_front [BANKS];
  logic                queue_head_valid [BANKS];
  logic [REQ_BITS-1:0] queue_head [BANKS];
  logic                queue_pop [BANKS];
  logic                ask_valid;
  logic [1:0]          ask_bank;
  logic [6:0]          ask_entry;
  logic [1:0]          s4_bank;
  logic [REQ_BITS-1:0] s4_payload;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    always_comb begin
      queue_push[bank] = gen_list && new_bank == 2'(bank);
      queue_front[bank] = ask_valid && ask_bank == 2'(bank);
    end

    odtu_tx_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (REQ_BITS)
    ) u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (restart),
      .push          (queue_push[bank]),
      .push_payload  (gen_request),
      .push_front    (queue_front[bank]),
      .front_payload (ask_entry),
      .head_valid    (queue_head_valid[bank]),
      .head_payload  (queue_head[bank]),
      .pop           (queue_pop[bank]),
      .count         (queue_count[bank])
    );
  end

  // Retry FIFO
  logic                pool_push;
  logic                offer_valid;
  logic                offer_own;
  logic [1:0]          offer_bank;
  logic [REQ_BITS-1:0] offer_payload;
  logic                pool_pop;
  logic                pool_full;
  logic [3:0]          pool_present;
  logic [1:0]          own;

  // The owner value registered now is the bank owned when this choice reaches the pins.
  always_comb begin
    own = owner;
  end

  odtu_retry_pool #(
    .DEPTH (RETRY_DEPTH),
    .WIDTH (REQ_BITS)
  ) u_retry (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (restart),
    .push          (pool_push),
    .push_bank     (s4_bank),
    .push_payload  (s4_payload),
    .own_bank      (own),
    .offer_valid   (offer_valid),
    .offer_own     (offer_own),
    .offer_bank    (offer_bank),
    .offer_payload (offer_payload),
    .pop           (pool_pop),
    .present       (pool_present),
    .full          (pool_full),
    .room          (pool_room)
  );

  // Backlog class of each bank for the scheduler, from the reads listed or waiting to retry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [COUNT_BITS:0] pending;
        pending = {1'b0, queue_count[bank]} + (COUNT_BITS+1)'(pool_present[bank]);
        backlog[2*bank +: 2] <= 2'(pending >= (COUNT_BITS+1)'(1)) + 2'(pending >= (COUNT_BITS+1)'(4)) +
                                2'(pending >= (COUNT_BITS+1)'(16));
      end
    end
  end

  // Order of the other banks
  // A request for a bank the slice does not own wins only in a cycle when that bank's owner
  // asks for nothing, and the owners' spare turns differ. A score per other bank (an offset
  // from the slice's own bank) counts up on a win and down on a loss, and the best scored bank
  // is asked first.
  logic [3:1][2:0] other_score;
  logic [2:0][1:0] other_step;
  logic [5:0][1:0] other_pipe;
  logic            other_settle;

  // A loss at a score of zero raises the other two instead, so that every owner is tried again.
  logic floor_loss;

  always_comb begin
    floor_loss = 1'b0;
    for (int step = 1; step < 4; step++) begin
      if (other_pipe[5] == 2'(step) && other_score[step] == 3'd0) begin
        floor_loss = !grant_d2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int step = 1; step < 4; step++) begin
        other_score[step] <= 3'd4;
      end
    end else if (other_settle) begin
      for (int step = 1; step < 4; step++) begin
        if (other_pipe[5] == 2'(step)) begin
          if (grant_d2 && other_score[step] != 3'd7) begin
            other_score[step] <= other_score[step] + 3'd1;
          end else if (!grant_d2 && other_score[step] != 3'd0) begin
            other_score[step] <= other_score[step] - 3'd1;
          end
        end else if (floor_loss && other_score[step] != 3'd7) begin
          other_score[step] <= other_score[step] + 3'd1;
        end
      end
    end
  end

  logic above_12;
  logic above_13;
  logic above_23;

  always_comb begin
    above_12 = other_score[1] >= other_score[2];
    above_13 = other_score[1] >= other_score[3];
    above_23 = other_score[2] >= other_score[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_step <= {2'd3, 2'd2, 2'd1};
    end else begin
      if (above_12 && above_13) begin
        other_step <= above_23 ? {2'd3, 2'd2, 2'd1} : {2'd2, 2'd3, 2'd1};
      end else if (!above_12 && above_23) begin
        other_step <= above_13 ? {2'd3, 2'd1, 2'd2} : {2'd1, 2'd3, 2'd2};
      end else begin
        other_step <= above_12 ? {2'd2, 2'd1, 2'd3} : {2'd1, 2'd2, 2'd3};
      end
    end
  end

  // Request choice
  // A lost read waits in the retry FIFO for a turn in which the slice owns its bank, while the
  // lists of banks without a waiting read have work. Offered again at once, it was in flight in
  // nearly every turn that the slice owned its bank, since the loop takes seven cycles. In
  // tx_starve one read lost eight times in a row and its one-slot tributary underran.
  logic       choose_queue;
  logic [1:0] choose_bank;
  logic [1:0] other_bank [3];
  logic [2:0] other_free;

  always_comb begin
    other_bank[0] = own + other_step[0];
    other_bank[1] = own + other_step[1];
    other_bank[2] = own + other_step[2];
    for (int step = 0; step < 3; step++) begin
      other_free[step] = !pool_full && queue_head_valid[other_bank[step]] && !pool_present[other_bank[step]];
    end
    pool_pop = 1'b0;
    choose_queue = 1'b0;
    choose_bank = own;
    if (offer_valid && offer_own) begin
      pool_pop = 1'b1;
    end else if (!pool_full && queue_head_valid[own]) begin
      choose_queue = 1'b1;
    end else if (other_free[0]) begin
      choose_queue = 1'b1;
      choose_bank = other_bank[0];
    end else if (other_free[1]) begin
      choose_queue = 1'b1;
      choose_bank = other_bank[1];
    end else if (other_free[2]) begin
      choose_queue = 1'b1;
      choose_bank = other_bank[2];
    end else if (offer_valid) begin
      pool_pop = 1'b1;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      queue_pop[bank] = choose_queue && choose_bank == 2'(bank);
    end
  end

  logic                choose_valid;
  logic [1:0]          chosen_bank;
  logic [1:0]          chosen_step;
  logic [REQ_BITS-1:0] chosen_payload;

  always_comb begin
    choose_valid = pool_pop || choose_queue;
    chosen_bank = pool_pop ? offer_bank : choose_bank;
    chosen_step = choose_valid ? chosen_bank - own : 2'd0;
    chosen_payload = pool_pop ? offer_payload : queue_head[choose_bank];
  end

  // Request pipeline
  logic                t1_valid;
  logic [1:0]          t1_bank;
  logic [REQ_BITS-1:0] t1_payload;
  logic [6:0]          req_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      other_pipe <= '0;
    end else begin
      other_pipe <= {other_pipe[4:0], chosen_step};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      t1_valid <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      t1_valid <= choose_valid;
      req_valid <= t1_valid;
    end
  end

  // Request fields of the chosen entry
  // Wide entry reads are an AND-OR over the decoded entry, which maps to fewer cells than a
  // 128-way multiplexer.
  logic [ROW_BITS-1:0]  t1_row;
  logic [LAP_BITS-1:0]  t1_lap;
  logic [TRIB_BITS-1:0] t1_trib;
  logic                 t1_dead;
  logic                 t1_stale;
  logic                 t1_late;

  always_comb begin
    t1_row = '0;
    t1_lap = '0;
    t1_trib = '0;
    t1_dead = check_miss && check_entry == t1_payload;
    t1_stale = 1'b0;
    t1_late = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (t1_payload == 7'(entry)) begin
        t1_row = t1_row | entry_row[entry];
        t1_lap = t1_lap | entry_lap[entry];
        t1_dead = t1_dead | dead[entry];
        t1_stale = t1_stale | stale[entry];
        if (entry < USED_ENTRIES) begin
          t1_trib = t1_trib | slot_trib[entry / RING];
          t1_late = t1_late | (slot_near[entry / RING] && ring_read[entry / RING] == 3'(entry % RING));
        end else begin
          t1_trib = t1_trib | spare_trib[entry - USED_ENTRIES];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    t1_bank <= chosen_bank;
    t1_payload <= chosen_payload;
    req_bank <= t1_bank;
    req_entry <= t1_payload;
    req_row <= t1_row;
    req_lap <= t1_lap;
    req_trib <= t1_trib;
    req_consume <= t1_dead || t1_stale || t1_late;
    req_stale <= t1_stale;
  end

  // Words close to the line
  // A read chosen in cycle c fills its entry in c + 6, and the line may reach the word one word a
  // cycle. A slot's oldest entry that lies fewer than LATE_WORDS payload words ahead is therefore
  // consumed instead of read, which costs the same one request. The count is taken from the line
  // slot of the cycle before, so it holds one word of margin. The entry is only that close when
  // the slot's next decision is its own, since a stuff word or a spare consume may come first,
  // and every later entry is a round away. A slot that the line takes in this cycle has its next
  // word a round away, and a stopped line reaches no word, so neither is near.
  localparam int LATE_WORDS = 6;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_near[slot] <= line_running && !(pop_valid && line_slot == 5'(slot)) &&
                         decision_write[slot] != decision_read[slot] &&
                         decision[slot][decision_read[slot][2:0]] &&
                         (6'(slot) + 6'(SLOTS) - {1'b0, line_slot}) % 6'(SLOTS) < 6'(LATE_WORDS);
    end
  end

  // Outcome tracking
  // The grant is seen two cycles after the pins and the returned word four, so every request
  // is carried four cycles and settled in one place.
  logic                s1_valid;
  logic                s2_valid;
  logic                s3_valid;
  logic                s4_valid;
  logic                s1_consume;
  logic                s2_consume;
  logic                s3_consume;
  logic                s4_consume;
  logic [1:0]          s1_bank;
  logic [1:0]          s2_bank;
  logic [1:0]          s3_bank;
  logic [REQ_BITS-1:0] s1_payload;
  logic [REQ_BITS-1:0] s2_payload;
  logic [REQ_BITS-1:0] s3_payload;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= req_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_consume <= req_consume;
    s2_consume <= s1_consume;
    s3_consume <= s2_consume;
    s4_consume <= s3_consume;
    s1_bank <= req_bank;
    s2_bank <= s1_bank;
    s3_bank <= s2_bank;
    s4_bank <= s3_bank;
    s1_payload <= req_entry;
    s2_payload <= s1_payload;
    s3_payload <= s2_payload;
    s4_payload <= s3_payload;
    grant_d1 <= grant;
    grant_d2 <= grant_d1;
  end

  // Line check of the popped entry
  logic       check_has;
  logic [4:0] check_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_has <= 1'b0;
    end else begin
      check_has <= pop_valid && pop_bit;
    end
  end

  always_ff @(posedge clk) begin
    check_entry <= pop_entry;
    check_slot <= line_slot;
  end

  logic [1:0] check_state;
  logic       check_parked;
  logic [1:0] check_bank;

  always_comb begin
    check_state = '0;
    check_parked = 1'b0;
    check_bank = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (check_entry == 7'(entry)) begin
        check_state = check_state | state[entry];
        check_parked = check_parked | parked[entry];
        check_bank = check_bank | entry_bank[entry];
      end
    end
    check_filled = check_has && check_state == FILLED;
    check_miss = check_has && check_state != FILLED;
  end

  // Settling
  logic       settle_dead;
  logic       settle_fill;
  logic       settle_park;
  logic       settle_recount;

  // A read of a live word never comes back after the line has passed it, since a read that close
  // to the line goes out as a consume. A stale read that finds its word is sent again as a
  // consume, because the line sends zeros for it and the top must count them. The word is already
  // marked read, so that consume changes no row.
  always_comb begin
    settle_entry = s4_payload;
    settle_dead = dead[settle_entry] || stale[settle_entry] || (check_miss && check_entry == settle_entry);
    settle_lost = s4_valid && !grant_d2;
    settle_free = s4_valid && grant_d2 && s4_consume;
    settle_recount = s4_valid && grant_d2 && !s4_consume && resp_hit && settle_dead;
    settle_fill = s4_valid && grant_d2 && !s4_consume && resp_hit && !settle_dead;
    pool_push = settle_lost && pool_room;
    other_settle = s4_valid && other_pipe[5] != 2'd0;
    settle_park = (settle_lost && !pool_room) || (s4_valid && grant_d2 && !s4_consume && !resp_hit);
  end

  // Refusal counts
  logic       settle_refused;
  logic       settle_found;
  logic [4:0] settle_slot;

  always_comb begin
    settle_refused = s4_valid && grant_d2 && !s4_consume && !resp_hit && !stale[settle_entry];
    settle_found = s4_valid && grant_d2 && resp_hit;
    settle_slot = entry_slot(settle_entry);
  end

  // When one slot of a tributary is refused the fifth time in a row, the tributary's other slots
  // in the slice are raised to starved one cycle later. The fabric fills rows in stream order, so
  // they are missing words as well, and a ten-slot tributary whose slots each counted up alone
  // would ask again about sixty times, pushing the other tributaries' reads past the line. The
  // slot itself keeps its own count, since a one-row region is refused up to four times in a row.
  logic                 starve_spread;
  logic [TRIB_BITS-1:0] starve_trib;
  logic [4:0]           starve_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      starve_spread <= 1'b0;
    end else begin
      starve_spread <= settle_refused && settle_entry < 7'(USED_ENTRIES) &&
                       slot_refusals[settle_slot] == 4'(SPREAD_REFUSALS - 1);
    end
  end

  always_ff @(posedge clk) begin
    starve_trib <= slot_trib[settle_slot];
    starve_slot <= settle_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      slot_refusals <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (starve_spread && slot_trib[slot] == starve_trib && starve_slot != 5'(slot) &&
            slot_refusals[slot] < 4'(STARVE_REFUSALS)) begin
          slot_refusals[slot] <= 4'(STARVE_REFUSALS);
        end
      end
      if (settle_entry < 7'(USED_ENTRIES)) begin
        if (settle_found) begin
          slot_refusals[settle_slot] <= '0;
        end else if (settle_refused && slot_refusals[settle_slot] != 4'(STARVE_REFUSALS)) begin
          slot_refusals[settle_slot] <= slot_refusals[settle_slot] + 4'd1;
        end
      end
      if (restart_load) begin
        slot_refusals[new_slot] <= '0;
      end
    end
  end

  // Parked reads
  // A slot's later words cannot be in the store before its oldest missing one, so only that one
  // is asked again, once it is inside the slot's window or the line has passed it. The window
  // keeps every read within two region lengths of the slot's oldest held word, so that the
  // two-bit lap never matches a row four laps behind. The scanner visits one slot a cycle.
  logic [4:0]         scan_slot;
  logic [3:0]         scan_refusals;
  logic [2:0]         scan_start;
  logic [SLOTS-1:0][2:0] slot_window;
  logic               scan_found;
  logic [2:0]         scan_step;
  logic [2:0]         scan_distance;
  logic [6:0]         scan_entry;
  logic               ask_take;

  always_ff @(posedge clk) begin
    if (gen_alloc) begin
      slot_window[new_slot] <= new_window;
    end
  end

  // Entries are taken in ring order from ring_write, so the oldest held word comes first.
  // The scanned slot's ring is gathered first, so the search below works on six entries.
  logic [RING-1:0]      scan_parked;
  logic [RING-1:0]      scan_held;
  logic [RING-1:0]      scan_dead;
  logic [RING-1:0][1:0] scan_bank;
  logic [2:0]           scan_window;

  always_comb begin
    scan_start = '0;
    scan_parked = '0;
    scan_held = '0;
    scan_dead = '0;
    scan_bank = '0;
    scan_window = '0;
    scan_refusals = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (scan_slot == 5'(slot)) begin
        scan_start = scan_start | ring_write[slot];
        scan_window = scan_window | slot_window[slot];
        scan_refusals = scan_refusals | slot_refusals[slot];
        for (int step = 0; step < RING; step++) begin
          scan_parked[step] = scan_parked[step] |
                              (parked[slot * RING + step] && (!stale[slot * RING + step] || dead[slot * RING + step]));
          scan_held[step] = scan_held[step] | (state[slot * RING + step] != FREE && !stale[slot * RING + step]);
          scan_dead[step] = scan_dead[step] | dead[slot * RING + step];
          scan_bank[step] = scan_bank[step] | entry_bank[slot * RING + step];
        end
      end
    end
  end

  always_comb begin
    scan_found = 1'b0;
    scan_step = '0;
    scan_distance = '0;
    for (int offset = 0; offset < RING; offset++) begin
      logic [3:0] sum;
      logic [2:0] step;
      sum = {1'b0, scan_start} + 4'(offset);
      step = (sum >= 4'(RING)) ? 3'(sum - 4'(RING)) : 3'(sum);
      if (!scan_found && scan_parked[step]) begin
        scan_found = 1'b1;
        scan_step = step;
      end else if (!scan_found && scan_held[step]) begin
        scan_distance = scan_distance + 3'd1;
      end
    end
    scan_entry = ring_base(scan_slot) + {4'd0, scan_step};
    ask_take = scan_found && queue_count[scan_bank[scan_step]] < COUNT_BITS'(QUEUE_DEPTH - 2) &&
               (scan_dead[scan_step] || (scan_distance < scan_window && scan_refusals < 4'(STARVE_REFUSALS)));
  end

  // A parked word that the line has just passed is consumed at once, ahead of the scanner, so
  // that the ring of a starved slot drains at the line rate and does not hold the fetch side.
  logic       miss_take;
  logic       ask_go;
  logic [1:0] waiting_bank;

  always_comb begin
    waiting_bank = entry_bank[7'(USED_ENTRIES) + {4'd0, waiting_index}];
    miss_take = check_miss && check_parked &&
                queue_count[check_bank] < COUNT_BITS'(QUEUE_DEPTH - 2);
    spare_go = spare_want && !miss_take && queue_count[waiting_bank] < COUNT_BITS'(QUEUE_DEPTH - 2);
    ask_go = ask_take && !miss_take && !spare_go;
  end

  // Same-row follow-up
  // When a word is found and its slot's next word is parked in the same row, that word is asked
  // at once, since the fabric wrote the whole row in one beat. After a late refill, a one-slot
  // tributary with a one-row region otherwise got its parked words at one per scanner visit,
  // emptied its row about 60 cycles late and fell further behind with every lap.
  logic [6:0] follow_entry;
  logic       follow_want;
  logic       follow_valid;
  logic [6:0] follow_entry_q;
  logic [1:0] follow_bank_q;
  logic       follow_go;

  logic       follow_parked;
  logic [1:0] follow_bank;

  always_comb begin
    follow_entry = (settle_entry == ring_base(settle_slot) + 7'(RING - 1)) ? ring_base(settle_slot) :
                   settle_entry + 7'd1;
    follow_parked = 1'b0;
    follow_bank = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (follow_entry == 7'(entry)) begin
        follow_parked = follow_parked | (parked[entry] && !stale[entry]);
        follow_bank = follow_bank | entry_bank[entry];
      end
    end
    follow_want = settle_found && settle_entry < 7'(USED_ENTRIES) && s4_bank != 2'd3 &&
                  follow_parked && follow_bank == s4_bank + 2'd1 &&
                  !(ask_go && scan_entry == follow_entry) && !(miss_take && check_entry == follow_entry);
    follow_go = follow_valid && !ask_go && !miss_take && !spare_go &&
                queue_count[follow_bank_q] < COUNT_BITS'(QUEUE_DEPTH - 2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      follow_valid <= 1'b0;
    end else if (follow_want) begin
      follow_valid <= 1'b1;
    end else if (follow_go || (ask_go && scan_entry == follow_entry_q) ||
                 (miss_take && check_entry == follow_entry_q)) begin
      follow_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (follow_want) begin
      follow_entry_q <= follow_entry;
      follow_bank_q <= s4_bank + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      scan_slot <= '0;
      ask_valid <= 1'b0;
    end else begin
      scan_slot <= (scan_slot == 5'(SLOTS - 1)) ? 5'd0 : scan_slot + 5'd1;
      ask_valid <= ask_go || miss_take || follow_go || spare_go;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_take) begin
      ask_entry <= check_entry;
      ask_bank <= check_bank;
    end else if (spare_go) begin
      ask_entry <= 7'(USED_ENTRIES) + {4'd0, waiting_index};
      ask_bank <= waiting_bank;
    end else if (ask_go) begin
      ask_entry <= scan_entry;
      ask_bank <= scan_bank[scan_step];
    end else begin
      ask_entry <= follow_entry_q;
      ask_bank <= follow_bank_q;
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      // Entries above the slot rings stay free and dead, so a data word that found its ring
      // full is listed through the spare entry as a consume and its store row still empties.
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state[entry] <= FREE;
        dead[entry] <= entry >= USED_ENTRIES;
        parked[entry] <= 1'b0;
        stale[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < USED_ENTRIES; entry++) begin
        if (((restart_load && entry_slot(7'(entry)) == new_slot) ||
             (mf_start && restart_slots[entry_slot(7'(entry))])) && state[entry] != FREE) begin
          stale[entry] <= 1'b1;
        end
        if (gen_alloc && gen_entry == 7'(entry)) begin
          state[entry] <= QUEUED;
          dead[entry] <= 1'b0;
          parked[entry] <= gen_park;
          stale[entry] <= new_old;
        end
        if (choose_valid && chosen_payload[REQ_BITS-1:REQ_BITS-7] == 7'(entry)) begin
          state[entry] <= ISSUED;
        end
        if (check_filled && check_entry == 7'(entry)) begin
          state[entry] <= FREE;
        end
        if (check_miss && check_entry == 7'(entry)) begin
          dead[entry] <= 1'b1;
        end
        if ((settle_lost || settle_park || settle_recount) && settle_entry == 7'(entry)) begin
          state[entry] <= QUEUED;
        end
        if ((settle_park || settle_recount) && settle_entry == 7'(entry)) begin
          parked[entry] <= 1'b1;
        end
        if ((ask_go && scan_entry == 7'(entry)) || (miss_take && check_entry == 7'(entry)) ||
            (follow_go && follow_entry_q == 7'(entry))) begin
          parked[entry] <= 1'b0;
        end
        if (settle_fill && settle_entry == 7'(entry)) begin
          state[entry] <= FILLED;
        end
        if (settle_free && settle_entry == 7'(entry)) begin
          state[entry] <= FREE;
          dead[entry] <= 1'b0;
        end
      end

      for (int spare = 0; spare < SPARES; spare++) begin
        if (spare_take[spare]) begin
          stale[USED_ENTRIES + spare] <= new_old;
        end else if (mf_start && spare_busy[spare] && restart_slots[spare_slot[spare]]) begin
          stale[USED_ENTRIES + spare] <= 1'b1;
        end
      end
    end
  end

  // Zeros of a returning line
  // From a loss of the line's timing until the line reaches the restart multiframe of a slot's
  // tributary, the slot's zeros are not underruns. The restart is seen when the fetch side loads
  // it, and the line reaches that multiframe at its next multiframe start.
  logic             timing_last;
  logic [SLOTS-1:0] slot_frozen;
  logic [SLOTS-1:0] slot_reloaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_last <= 1'b0;
      slot_frozen <= '0;
      slot_reloaded <= '0;
    end else begin
      timing_last <= timing_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (timing_last && !timing_valid) begin
          slot_frozen[slot] <= 1'b1;
          slot_reloaded[slot] <= 1'b0;
        end else if (line_mf_start && slot_reloaded[slot]) begin
          slot_frozen[slot] <= 1'b0;
          slot_reloaded[slot] <= 1'b0;
        end else if (restart_load && new_slot == 5'(slot) && slot_frozen[slot]) begin
          slot_reloaded[slot] <= 1'b1;
        end
      end
    end
  end

  // Staging SRAM
  logic [WORD_BITS-1:0] sram_data;

  odtu_sram_2p u_sram (
    .clk     (clk),
    .wr_en   (settle_fill),
    .wr_addr (settle_entry),
    .wr_data (resp_data),
    .rd_en   (check_filled),
    .rd_addr (check_entry),
    .rd_data (sram_data)
  );

  logic read_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hit <= 1'b0;
      line_hit <= 1'b0;
      underrun <= 1'b0;
      alloc_fail <= 1'b0;
    end else begin
      read_hit <= check_filled;
      line_hit <= read_hit;
      underrun <= check_miss && !slot_frozen[check_slot];
      alloc_fail <= gen_push && new_data && !gen_alloc && !(slot_frozen[new_slot] && !slot_reloaded[new_slot]);
    end
  end

  always_ff @(posedge clk) begin
    line_data <= sram_data;
  end

endmodule
