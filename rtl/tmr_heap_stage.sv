// One heap level: its storage and the sift step that writes it, one operation per slot.
module tmr_heap_stage
  import tmr_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                phase_a,
  input  logic                                init,
  input  logic [7:0]                          init_address,

  // OPERATION AT THIS STAGE, held through the slot
  input  logic                                in_valid,             // read in the second cycle only
  input  logic                                in_insert,
  input  logic [LOCAL_W-1:0]                  in_tenant,
  input  logic [5:0]                          in_node,
  input  heap_timer_t                         in_carry,             // deadline from the first cycle, rest by the second
  input  heap_entry_t                         in_entry,             // node value, unused at the root

  // READ PORT OF THIS LEVEL, driven by the stage above in the first cycle
  input  logic                                read_enable,
  input  logic [LOCAL_W-1:0]                  read_tenant,
  input  logic [5:0]                          read_node,
  output heap_entry_t                         read_left,
  output heap_entry_t                         read_right,

  // CHILDREN FROM THE LEVEL BELOW, second cycle
  input  heap_entry_t                         child_left,
  input  heap_entry_t                         child_right,

  // WRITE OF THE STAGE BELOW, second cycle
  input  heap_timer_t                         below_insert_timer,
  input  heap_timer_t                         below_short_timer,
  input  heap_timer_t                         below_write_timer,
  input  logic [DEADLINE_W-1:0]               below_left_deadline,
  input  logic [DEADLINE_W-1:0]               below_right_deadline,
  input  logic                                below_take_right_short,

  // WRITE OF THIS STAGE, for the stage above
  output heap_timer_t                         insert_timer,
  output heap_timer_t                         short_timer,
  output heap_timer_t                         write_timer,
  output logic [DEADLINE_W-1:0]               left_short_deadline,
  output logic [DEADLINE_W-1:0]               right_short_deadline,
  output logic                                take_right_short,

  // OPERATION PASSED DOWN, loaded at the end of the slot
  output logic                                out_valid,
  output logic                                out_insert,
  output logic [LOCAL_W-1:0]                  out_tenant,
  output logic [5:0]                          out_node,
  output heap_timer_t                         out_carry,
  output heap_entry_t                         out_entry,

  // ROOTS, level 0 only
  output logic [TENANTS_PER_PART*ENTRY_W-1:0] root_entries,
  output logic                                carry_kept            // an insert keeps its timer here
);

  localparam int OCC_W = VACANCY_W;
  localparam bit IS_LEAF = LEVEL == LEVELS - 1;
  localparam bit ABOVE_LEAF = LEVEL == LEVELS - 2;
  localparam int CHILD_SIZE = IS_LEAF ? 0 : (1 << (LEVELS - 1 - LEVEL)) - 1;
  localparam int TENANT_SLOTS = 1 << LOCAL_W;

  // Serial order: a is earlier than b when a - b is negative as a signed number. The sign bit
  // is a[27] ^ b[27] ^ (a[26:0] < b[26:0]), and the unsigned compare is built as a tree of
  // less-than and equal terms, so the comparator in the forward loop is five AO21 levels deep
  // and not a 27-bit borrow chain.
  function automatic logic earlier(input logic [DEADLINE_W-1:0] a, input logic [DEADLINE_W-1:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less = '0;
    equal = '1;
    for (int i = 0; i < DEADLINE_W - 1; i++) begin
      less[i] = !a[i] && b[i];
      equal[i] = a[i] == b[i];
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i + span < 32; i = i + 2 * span) begin
        less[i] = less[i+span] || (equal[i+span] && less[i]);
        equal[i] = equal[i+span] && equal[i];
      end
    end
    return a[DEADLINE_W-1] ^ b[DEADLINE_W-1] ^ less[0];
  endfunction

  logic                 write_now;
  heap_entry_t          write_entry;
  heap_entry_t          write_data;
  heap_entry_t          root_selected;
  heap_entry_t          node_entry;
  logic [OCC_W-1:0]     node_occupancy;
  logic                 node_empty_q;
  logic                 keep_carry_q;
  logic [OCC_W-1:0]     below_occupancy_q;
  logic                 below_empty_q;
  logic                 forward_left;           // hit flops, valid in the second cycle
  logic                 forward_right;
  logic                 insert_left;
  logic                 insert_right;
  logic                 remove_hit;
  logic                 below_hit;
  logic                 below_side;
  heap_entry_t          insert_entry;
  heap_entry_t          raw_left;
  heap_entry_t          raw_right;
  heap_entry_t          left_short;
  heap_entry_t          right_short;
  heap_entry_t          other_child;
  logic                 other_empty;
  logic                 forwarded_left_earlier;
  logic                 forwarded_right_earlier;
  logic                 forwarded_earlier;
  logic                 take_right_behind;
  logic                 take_right;
  heap_entry_t          left_forwarded;
  heap_entry_t          right_forwarded;
  heap_entry_t          left_current;
  heap_entry_t          right_current;
  logic                 both_empty;
  heap_entry_t          remove_entry;
  logic                 direction;
  logic                 proceed;

  assign write_now = !phase_a && in_valid;
  assign write_data = init ? '0 : write_entry;

  // NODE VALUE
  // A cleared word counts no occupied node, and holes always sink to the leaves, so a node is
  // empty exactly when its occupancy is zero.
  assign node_entry = (LEVEL == 0) ? root_selected : in_entry;
  assign node_occupancy = node_entry.occupancy;

  // FIRST-CYCLE DECISIONS
  // The node, the carried timer and the operation below are all stable from the first cycle,
  // so every select that depends on them alone is a flop by the second cycle. The stage below
  // writes its node's occupancy plus one for an insert and minus one for a remove.
  assign below_hit = out_valid && out_tenant == in_tenant && (out_node >> 1) == in_node;
  assign below_side = out_node[0];

  // An insert reaches a leaf only where it is empty, and a remove reaches a leaf only where
  // it is occupied and leaves it empty, so those cases need no compare.
  always_ff @(posedge clk) begin
    node_empty_q <= node_occupancy == '0;
    keep_carry_q <= IS_LEAF || node_occupancy == '0 || earlier(in_carry.deadline, node_entry.timer.deadline);
    below_occupancy_q <= out_insert ? out_entry.occupancy + OCC_W'(1) : out_entry.occupancy - OCC_W'(1);
    below_empty_q <= ABOVE_LEAF ? !out_insert : !out_insert && out_entry.occupancy == OCC_W'(1);
  end

  always_ff @(posedge clk) begin
    forward_left <= below_hit && !below_side;
    forward_right <= below_hit && below_side;
    insert_left <= below_hit && !below_side && out_insert;
    insert_right <= below_hit && below_side && out_insert;
    remove_hit <= below_hit && !out_insert;
  end

  assign carry_kept = keep_carry_q;

  // INSERT
  assign insert_entry.timer = keep_carry_q ? in_carry : node_entry.timer;
  assign insert_entry.occupancy = node_occupancy + OCC_W'(1);

  // CHILDREN SEEN THROUGH AN INSERT BELOW
  // The out_* flops hold the operation now at the stage below, which writes one of these
  // children at the end of this cycle. An insert's entry has a registered select.
  assign raw_left = IS_LEAF ? '0 : child_left;
  assign raw_right = IS_LEAF ? '0 : child_right;

  assign left_short = insert_left ? {below_insert_timer, below_occupancy_q} : raw_left;
  assign right_short = insert_right ? {below_insert_timer, below_occupancy_q} : raw_right;
  assign take_right_short = right_short.occupancy != '0
                         && (left_short.occupancy == '0 || earlier(right_short.timer.deadline, left_short.timer.deadline));

  // REMOVE BEHIND A REMOVE
  // The sibling is compared with both candidates of the stage below and the stage below's
  // decision picks the result, so one comparator stays in the loop. A remove never follows a
  // remove of its tenant in consecutive slots unless the first is a purge and the second a
  // pop, so the stage below had no remove ahead of it and its short decision is its real one.
  assign other_child = below_side ? raw_left : raw_right;
  assign other_empty = other_child.occupancy == '0;
  assign forwarded_left_earlier = earlier(below_left_deadline, other_child.timer.deadline);
  assign forwarded_right_earlier = earlier(below_right_deadline, other_child.timer.deadline);
  assign forwarded_earlier = !ABOVE_LEAF && (below_take_right_short ? forwarded_right_earlier : forwarded_left_earlier);
  assign take_right_behind = below_side ? (!below_empty_q && (other_empty || forwarded_earlier))
                                        : (!other_empty && (below_empty_q || !forwarded_earlier));
  assign take_right = remove_hit ? take_right_behind : take_right_short;

  // CHILDREN AS WRITTEN BY THE STAGE BELOW
  assign left_forwarded = forward_left ? {below_short_timer, below_occupancy_q} : raw_left;
  assign right_forwarded = forward_right ? {below_short_timer, below_occupancy_q} : raw_right;
  assign left_current = forward_left ? {below_write_timer, below_occupancy_q} : raw_left;
  assign right_current = forward_right ? {below_write_timer, below_occupancy_q} : raw_right;

  // REMOVE
  assign both_empty = left_forwarded.occupancy == '0 && right_forwarded.occupancy == '0;
  assign remove_entry.timer = take_right ? right_forwarded.timer : left_forwarded.timer;
  assign remove_entry.occupancy = node_occupancy - OCC_W'(1);

  // WRITE
  assign write_entry = in_insert ? insert_entry : remove_entry;
  assign insert_timer = insert_entry.timer;
  assign short_timer = in_insert ? insert_entry.timer : take_right_short ? right_short.timer : left_short.timer;
  assign write_timer = write_entry.timer;
  assign left_short_deadline = left_short.timer.deadline;
  assign right_short_deadline = right_short.timer.deadline;

  // PASS DOWN
  assign direction = in_insert ? left_current.occupancy == OCC_W'(CHILD_SIZE) : take_right;
  assign proceed = in_insert ? !node_empty_q : !both_empty;

  if (IS_LEAF) begin : g_leaf
    assign out_valid = 1'b0;
    assign out_insert = 1'b0;
    assign out_tenant = '0;
    assign out_node = '0;
    assign out_carry = '0;
    assign out_entry = '0;
  end else begin : g_pass
    logic slot_clk;

    tmr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (!phase_a),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // No reset: during reset every cycle counts as a slot end, so the root stage's cleared
    // valid drains the pipeline well within the minimum reset, and the clearing that follows
    // overrides any write.
    always_ff @(posedge slot_clk) begin
      out_valid <= in_valid && proceed;
      out_insert <= in_insert;
      out_tenant <= in_tenant;
      out_node <= {in_node[4:0], direction};
      out_carry <= keep_carry_q ? node_entry.timer : in_carry;
      out_entry <= direction ? right_current : left_current;
    end
  end

  // STORAGE
  if (LEVEL == 0) begin : g_root
    heap_entry_t root_word [TENANT_SLOTS];

    for (genvar t = 0; t < TENANT_SLOTS; t++) begin : g_tenant
      if (t < TENANTS_PER_PART) begin : g_used
        logic word_clk;
        heap_entry_t word_q;

        tmr_clock_gate u_word_gate (
          .clk         (clk),
          .enable      (init || (write_now && in_tenant == LOCAL_W'(t))),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word_q <= write_data;
        end

        assign root_word[t] = word_q;
        assign root_entries[t*ENTRY_W +: ENTRY_W] = word_q;
      end else begin : g_unused
        assign root_word[t] = '0;
      end
    end

    assign root_selected = root_word[in_tenant];
    assign read_left = '0;
    assign read_right = '0;
  end else begin : g_level
    localparam int ADDRESS_W = LOCAL_W + LEVEL - 1;
    localparam int BANK_WORDS = 1 << ADDRESS_W;
    localparam int USED_WORDS = TENANTS_PER_PART << (LEVEL - 1);

    logic                 write_bank;
    logic [ADDRESS_W-1:0] write_address;
    logic [ADDRESS_W-1:0] read_address;

    // Left (even) children sit in bank 0 and right (odd) ones in bank 1, so both children of
    // a node share one address.
    assign write_bank = in_node[0];
    assign write_address = ADDRESS_W'((32'(in_tenant) << (LEVEL - 1)) | (32'(in_node) >> 1));
    assign read_address = ADDRESS_W'((32'(read_tenant) << (LEVEL - 1)) | 32'(read_node));

    assign root_selected = '0;
    assign root_entries = '0;

    if (LEVEL <= 2) begin : g_flops
      heap_entry_t bank_word [2][BANK_WORDS];

      for (genvar b = 0; b < 2; b++) begin : g_bank
        for (genvar a = 0; a < BANK_WORDS; a++) begin : g_word
          if (a < USED_WORDS) begin : g_used
            logic word_clk;
            heap_entry_t word_q;

            tmr_clock_gate u_word_gate (
              .clk         (clk),
              .enable      (init || (write_now && write_bank == 1'(b) && write_address == ADDRESS_W'(a))),
              .test_enable (scan_en),
              .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
              word_q <= write_data;
            end

            assign bank_word[b][a] = word_q;
          end else begin : g_unused
            assign bank_word[b][a] = '0;
          end
        end
      end

      heap_entry_t read_left_q;
      heap_entry_t read_right_q;

      // Registered like a macro read so that every level has the same timing
      always_ff @(posedge clk) begin
        read_left_q <= bank_word[0][read_address];
        read_right_q <= bank_word[1][read_address];
      end

      assign read_left = read_left_q;
      assign read_right = read_right_q;
    end else begin : g_macros
      localparam int RAM_W = (LEVEL == 3) ? 46 : (LEVEL == 4) ? 56 : 64;

      logic [ADDRESS_W-1:0] ram_address;
      logic [RAM_W-1:0]     ram_write_data;
      logic [RAM_W-1:0]     ram_read_data [2];

      assign ram_address = init ? init_address[ADDRESS_W-1:0] : (phase_a ? read_address : write_address);
      assign ram_write_data = RAM_W'(write_data);

      for (genvar b = 0; b < 2; b++) begin : g_bank
        logic chip_enable;
        logic write_enable;

        assign write_enable = init || (write_now && write_bank == 1'(b));
        assign chip_enable = write_enable || (phase_a && read_enable);

        if (LEVEL == 3) begin : g_ram
          tmr_sram_32x46 u_ram (
            .clk          (clk),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (ram_address),
            .write_data   (ram_write_data),
            .read_data    (ram_read_data[b])
          );
        end else if (LEVEL == 4) begin : g_ram
          tmr_sram_64x56 u_ram (
            .clk          (clk),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (ram_address),
            .write_data   (ram_write_data),
            .read_data    (ram_read_data[b])
          );
        end else if (LEVEL == 5) begin : g_ram
          tmr_sram_128x64 u_ram (
            .clk          (clk),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (ram_address),
            .write_data   (ram_write_data),
            .read_data    (ram_read_data[b])
          );
        end else begin : g_ram
          tmr_sram_256x64 u_ram (
            .clk          (clk),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (ram_address),
            .write_data   (ram_write_data),
            .read_data    (ram_read_data[b])
          );
        end
      end

      assign read_left = ram_read_data[0][ENTRY_W-1:0];
      assign read_right = ram_read_data[1][ENTRY_W-1:0];
    end
  end

endmodule
