// Ray stack reference model

package rsm_ref_pkg;

  // Ray slots of a slice as the RTL is built, which must match rsm_slice. The on-chip
  // depth follows from it.
  localparam int SLICES = 4;
  localparam int SLOTS = 48;
  localparam int DEPTH = 4 * (256 / SLOTS);
  localparam int RAYS = SLICES * SLOTS;

  // Per-ray arrays cover every ray that the 6-bit slot field can name. Their size must stay
  // a power of two, because Verilator 5.046 pushes to the wrong queue of an array of
  // queues of any other size.
  localparam int RAY_IDS = 256;

  localparam logic [1:0] OP_POP = 2'd0;
  localparam logic [1:0] OP_PUSH_ONE = 2'd1;
  localparam logic [1:0] OP_PUSH_TWO = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_NODE = 2'd0;
  localparam logic [1:0] STATUS_EMPTY = 2'd1;
  localparam logic [1:0] STATUS_RESTART = 2'd2;

  localparam logic [1:0] STEP_POP = 2'd0;
  localparam logic [1:0] STEP_PUSH = 2'd1;
  localparam logic [1:0] STEP_FLUSH = 2'd2;

  // what a pop may answer in the present state of its ray
  localparam int ALLOW_NODE = 0;
  localparam int ALLOW_EMPTY = 1;
  localparam int ALLOW_RESTART = 2;
  localparam int ALLOW_NODE_OR_RESTART = 3;

  // accepted operation or commit, in the order the ray saw it
  typedef struct packed {
    logic [1:0] kind;
    logic port;
    logic first;
    logic spaced;
    logic [1:0] count;
    logic [4:0] blocks;
    logic [63:0] entry0;
    logic [63:0] entry1;
  } step_t;

  // answer fixed for a pop before its own response arrived
  typedef struct packed {
    logic [1:0] status;
    logic [63:0] entry;
  } answer_t;

  function automatic int ray_of(int slice, int slot);
    return slot * SLICES + slice;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_NODE: return "NODE";
      STATUS_EMPTY: return "EMPTY";
      STATUS_RESTART: return "RESTART";
      default: return "UNUSED";
    endcase
  endfunction

  // Steps wait in a queue for each ray and are applied when a response of that ray is
  // judged, so every answer is judged after the earlier answers on its port are known.
  // The on-chip count follows from the operations alone, because a spill and a drop both
  // move one row out. Only the choice between them is hidden from the bench.
  class rsm_ref_model;

    logic [63:0] stack [RAY_IDS][$];
    int onchip [RAY_IDS];
    int spilled [RAY_IDS];
    int blocks [RAY_IDS];
    bit maybe_lost [RAY_IDS];
    bit restart_owed [RAY_IDS];
    bit axi_error [RAY_IDS];
    step_t steps [RAY_IDS][$];
    answer_t answers [RAY_IDS][2][$];
    int pops_waiting [RAY_IDS];
    int restarts_of [RAY_IDS];

    int flushed_rays;
    int certain_drops;

    function new(int blocks_in_use);
      reset(blocks_in_use);
    endfunction

    // clear every ray, as rst_n does
    function void reset(int blocks_in_use);
      clear_stacks();
      for (int ray = 0; ray < RAY_IDS; ray++) begin
        blocks[ray] = blocks_in_use;
        axi_error[ray] = 0;
      end
    endfunction

    // clear the stacks only, as a power cycle of the slices does
    function void clear_stacks();
      for (int ray = 0; ray < RAY_IDS; ray++) begin
        clear_ray(ray);
        steps[ray].delete();
        answers[ray][0].delete();
        answers[ray][1].delete();
        pops_waiting[ray] = 0;
      end
    endfunction

    function void clear_ray(int ray);
      stack[ray].delete();
      onchip[ray] = 0;
      spilled[ray] = 0;
      maybe_lost[ray] = 0;
      restart_owed[ray] = 0;
    endfunction

    // Record an accepted operation. A spaced push comes long after any other overflow of
    // its slice, with the engine keeping up, so the spill buffer has room for its row.
    function void accept(int ray, int port, logic [1:0] op, logic first, logic [63:0] entry0, logic [63:0] entry1, bit spaced);
      step_t step;
      step.kind = (op == OP_POP) ? STEP_POP : STEP_PUSH;
      step.port = port[0];
      step.first = first;
      step.spaced = spaced;
      step.count = (op == OP_PUSH_ONE) ? 2'd1 : 2'd2;
      step.blocks = '0;
      step.entry0 = entry0;
      step.entry1 = entry1;
      steps[ray].push_back(step);
      if (op == OP_POP) pops_waiting[ray]++;
    endfunction

    // record a commit, which drops spilled blocks and may change BLOCKS
    function void commit(int blocks_new);
      step_t step;
      step = '0;
      step.kind = STEP_FLUSH;
      step.blocks = blocks_new[4:0];
      for (int ray = 0; ray < RAY_IDS; ray++) steps[ray].push_back(step);
    endfunction

    // an AXI error hit a block of this ray
    function void note_axi_error(int ray);
      axi_error[ray] = 1;
    endfunction

    function int pops_total();
      int total = 0;
      for (int ray = 0; ray < RAY_IDS; ray++) total += pops_waiting[ray];
      return total;
    endfunction

    function void apply_push(int ray, step_t step);
      if (step.first) clear_ray(ray);

      // Move the bottom row out first. Unless the push is spaced, a full spill buffer, which
      // the bench cannot see, may drop the row, so the row is kept here and may later answer
      // RESTART instead of a refill. With BLOCKS already spilled a loss is certain.
      if (onchip[ray] + int'(step.count) > DEPTH) begin
        if (step.spaced && !maybe_lost[ray] && spilled[ray] >= blocks[ray]) begin
          while (stack[ray].size() > onchip[ray] - 4) void'(stack[ray].pop_front());
          spilled[ray] = 0;
          restart_owed[ray] = 1;
          certain_drops++;
        end else begin
          if (spilled[ray] >= blocks[ray]) restart_owed[ray] = 1;
          if (!step.spaced) maybe_lost[ray] = 1;
          spilled[ray]++;
        end
        onchip[ray] -= 4;
      end

      stack[ray].push_back(step.entry0);
      if (step.count == 2) stack[ray].push_back(step.entry1);
      onchip[ray] += int'(step.count);
    endfunction

    function void apply_flush(int ray, step_t step);
      if (spilled[ray] > 0) begin
        while (stack[ray].size() > onchip[ray]) void'(stack[ray].pop_front());
        spilled[ray] = 0;
        restart_owed[ray] = 1;
        maybe_lost[ray] = 0;
        flushed_rays++;
      end
      blocks[ray] = int'(step.blocks);
    endfunction

    function int allowed(int ray);
      if (onchip[ray] > 0) return ALLOW_NODE;
      if (spilled[ray] > 0) return (maybe_lost[ray] || axi_error[ray]) ? ALLOW_NODE_OR_RESTART : ALLOW_NODE;
      return restart_owed[ray] ? ALLOW_RESTART : ALLOW_EMPTY;
    endfunction

    // apply the effect of an answer that the rules allow
    function void apply_answer(int ray, logic [1:0] status);
      case (status)
        STATUS_NODE: begin
          void'(stack[ray].pop_back());
          if (onchip[ray] > 0) begin
            onchip[ray]--;
          end else begin
            spilled[ray]--;
            onchip[ray] = 3;
            if (spilled[ray] == 0) maybe_lost[ray] = 0;
          end
        end
        STATUS_RESTART: begin
          clear_ray(ray);
          axi_error[ray] = 0;
          restarts_of[ray]++;
        end
        default: ;
      endcase
    endfunction

    // judge a response against the rules, and apply it when it is allowed
    function string judge(int ray, logic [1:0] status, logic [63:0] entry);
      int rule = allowed(ray);
      string state;
      state = $sformatf("depth %0d, on chip %0d, spilled %0d", stack[ray].size(), onchip[ray], spilled[ray]);
      if (maybe_lost[ray]) state = {state, ", drop possible"};
      if (axi_error[ray]) state = {state, ", AXI error"};
      if (status != STATUS_NODE && entry != '0)
        return $sformatf("ray %0d answered %s with entry %h, expected 0", ray, status_name(status), entry);
      case (rule)
        ALLOW_EMPTY: begin
          if (status != STATUS_EMPTY) return $sformatf("ray %0d answered %s on an empty stack with nothing lost, expected EMPTY", ray, status_name(status));
        end
        ALLOW_RESTART: begin
          if (status != STATUS_RESTART) return $sformatf("ray %0d answered %s after losing entries, expected RESTART", ray, status_name(status));
        end
        default: begin
          if (!(status == STATUS_RESTART && rule == ALLOW_NODE_OR_RESTART) && (status != STATUS_NODE || entry != stack[ray][$]))
            return $sformatf("ray %0d answered %s %h, expected NODE %h (%s)", ray, status_name(status), entry, stack[ray][$], state);
        end
      endcase
      apply_answer(ray, status);
      return "";
    endfunction

    // Check one response when it is first shown. Returns an empty string when it is allowed.
    function string respond(int ray, int port, logic [1:0] status, logic [63:0] entry);
      int other = 1 - port;
      bit branched = 0;
      logic [63:0] saved_stack [$];
      int saved_onchip;
      int saved_spilled;
      bit saved_maybe_lost;
      bit saved_restart_owed;
      bit saved_axi_error;
      int saved_restarts_of;
      step_t saved_steps [$];
      answer_t saved_answers [$];
      string why;

      // an answer fixed earlier, when a younger pop on the other port came first
      if (answers[ray][port].size() > 0) begin
        answer_t answer = answers[ray][port].pop_front();
        pops_waiting[ray]--;
        if (status != answer.status || entry != answer.entry)
          return $sformatf("ray %0d answered %s %h on port %0d, expected %s %h from its place in acceptance order", ray,
                           status_name(status), entry, port, status_name(answer.status), answer.entry);
        return "";
      end

      // apply the steps up to this port's oldest pop
      while (steps[ray].size() > 0) begin
        step_t step = steps[ray].pop_front();
        case (step.kind)
          STEP_PUSH: apply_push(ray, step);
          STEP_FLUSH: apply_flush(ray, step);
          default: begin
            if (step.port == port[0]) begin
              pops_waiting[ray]--;
              why = judge(ray, status, entry);
              if (why == "" || !branched) return why;

              // the other branch of the older pop
              stack[ray] = saved_stack;
              onchip[ray] = saved_onchip;
              spilled[ray] = saved_spilled;
              maybe_lost[ray] = saved_maybe_lost;
              restart_owed[ray] = saved_restart_owed;
              axi_error[ray] = saved_axi_error;
              restarts_of[ray] = saved_restarts_of;
              steps[ray] = saved_steps;
              answers[ray][other] = saved_answers;
              pops_waiting[ray]++;
              branched = 0;
              answers[ray][other].push_back({STATUS_RESTART, 64'h0});
              apply_answer(ray, STATUS_RESTART);
            end else begin
              // An older pop on the other port has not answered yet, so fix its answer now.
              // Where it may either refill or restart, try the refill and keep the restart
              // to fall back on.
              int rule = allowed(ray);
              if (rule == ALLOW_NODE_OR_RESTART && !branched) begin
                branched = 1;
                saved_stack = stack[ray];
                saved_onchip = onchip[ray];
                saved_spilled = spilled[ray];
                saved_maybe_lost = maybe_lost[ray];
                saved_restart_owed = restart_owed[ray];
                saved_axi_error = axi_error[ray];
                saved_restarts_of = restarts_of[ray];
                saved_steps = steps[ray];
                saved_answers = answers[ray][other];
              end
              case (rule)
                ALLOW_EMPTY: answers[ray][other].push_back({STATUS_EMPTY, 64'h0});
                ALLOW_RESTART: answers[ray][other].push_back({STATUS_RESTART, 64'h0});
                default: answers[ray][other].push_back({STATUS_NODE, stack[ray][$]});
              endcase
              apply_answer(ray, answers[ray][other][$].status);
            end
          end
        endcase
      end
      return $sformatf("ray %0d answered %s on port %0d with no pop outstanding there", ray, status_name(status), port);
    endfunction

  endclass

endpackage
