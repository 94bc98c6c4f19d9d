// -----------------------------------------------------------------------------
// lcu_walker.sv    Wait-list walker for one frame at a time
// -----------------------------------------------------------------------------

module lcu_walker
  import lcu_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 phase,
  input  logic                 parity_choice,
  output logic                 parity,
  output logic                 choosing,
  output logic                 reading,

  input  logic                 job_valid,
  input  job_t                 job,
  output logic                 job_ready,

  output logic [WAIT_RAMS-1:0] read_valid,
  output logic [7:0]           read_address,
  input  logic [WAIT_RAMS-1:0] read_take,

  input  logic [WAIT_RAMS-1:0] data_valid,
  input  logic [2:0]           data_owner [WAIT_RAMS],
  input  slot_t                data [WAIT_RAMS],

  output logic                 op_valid,
  output walker_op_t           op,
  input  logic [BANKS-1:0]     op_room,

  input  logic [BANKS-1:0]     result_valid,
  input  walker_result_t       result [BANKS],

  output logic                 push_valid,
  output chain_t               push_chain,
  input  logic                 push_take,
  output logic                 idle
);

  // Grants whose result is still out; the walk pauses when all are in use
  localparam int GRANT_DEPTH = 8;

  typedef enum logic [1:0] {
    S_IDLE,
    S_START,
    S_WALK,
    S_DRAIN
  } state_e;

  state_e             state;

  // Job
  logic [2:0]         job_bank;
  logic [FRAME_W-1:0] job_frame;
  logic [SLOT_W-1:0]  job_tail;
  logic               job_writer_ok;

  // Walk position
  logic [WAIT_RAMS-1:0] read_held;
  logic [SLOT_W-1:0]  cur;
  logic               first;
  logic               awaiting;
  logic [1:0]         await_ram;
  logic               stop;
  end_reason_e        reason;
  logic               refused;
  logic               end_sent;

  // Operation register
  logic               op_pending;
  logic               op_finish;
  logic [SLOT_W-1:0]  op_slot;
  slot_t              op_waiter;
  logic               op_first;
  end_reason_e        op_reason;
  logic               sent_last;

  // Slots of grants in flight, oldest first
  logic [SLOT_W-1:0]  grant_slot [GRANT_DEPTH];
  logic [2:0]         grant_read;
  logic [3:0]         grant_count;

  // ---------------------------------------------------------------------------
  // Inputs of this cycle
  // ---------------------------------------------------------------------------

  slot_t          waiter;
  logic           data_here;
  walker_result_t outcome;
  logic           grant_result;
  logic           end_result;
  logic           refusal;
  logic           op_free;
  logic           read_taken;
  logic           push_done;

  assign waiter = data[await_ram];
  assign data_here = awaiting && data_valid[await_ram] && data_owner[await_ram] == 3'(ID);

  assign outcome = result[job_bank];
  assign grant_result = result_valid[job_bank] && outcome.walker == 2'(ID) && !outcome.finish;
  assign end_result = result_valid[job_bank] && outcome.walker == 2'(ID) && outcome.finish;
  assign refusal = grant_result && !outcome.granted;

  assign op_valid = op_pending && op_room[job_bank] && !sent_last;
  assign op_free = !op_pending || op_valid;

  assign read_taken = (read_valid & read_take) != '0;

  // A read is offered only in the cycles of the walk's parity. Reads follow
  // each other by exactly two cycles, so a walk keeps its parity, and the two
  // walkers, being of different parity, never meet at a controller.
  assign read_valid = read_held & {WAIT_RAMS{phase == parity}};
  assign push_done = !push_valid || push_take;

  assign op.finish = op_finish;
  assign op.walker = 2'(ID);
  assign op.bank = job_bank;
  assign op.frame = job_frame;
  assign op.slot = op_slot;
  assign op.waiter = op_waiter;
  assign op.first = op_first;
  assign op.reason = op_reason;

  assign job_ready = state == S_IDLE;
  assign idle = state == S_IDLE;

  // ---------------------------------------------------------------------------
  // Walk step on read data
  // ---------------------------------------------------------------------------

  logic              walking;
  logic              replay;
  logic              load_grant;
  logic              advance;
  logic              stop_now;
  end_reason_e       stop_reason;
  logic              read_issue;
  logic [SLOT_W-1:0] read_slot;
  logic              load_end;

  assign walking = state == S_WALK && data_here && !stop && !refused && !refusal;
  assign replay = walking && !(op_free && grant_count != 4'(GRANT_DEPTH));

  always_comb begin
    load_grant = 1'b0;
    advance = 1'b0;
    stop_now = 1'b0;
    stop_reason = END_TAIL;
    if (walking && !replay) begin
      if (waiter.exclusive) begin
        load_grant = first && job_writer_ok;
        stop_now = 1'b1;
        stop_reason = load_grant ? END_WRITER_GRANTED : END_WRITER_WAITS;
      end else begin
        load_grant = 1'b1;
        advance = 1'b1;
        stop_now = waiter.next == job_tail;
      end
    end
  end

  // Reads start at the job head, follow next pointers, or repeat a read whose data could not be used
  always_comb begin
    read_issue = 1'b0;
    read_slot = cur;
    if (state == S_START && push_done) begin
      read_issue = cur != job_tail;
    end else if (replay) begin
      read_issue = 1'b1;
    end else if (advance && !stop_now) begin
      read_issue = 1'b1;
      read_slot = waiter.next;
    end
  end

  // The parity is chosen as the walk starts, against the walks that are
  // still reading
  assign choosing = state == S_START && push_done;
  assign reading = state == S_WALK && !stop && !refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      parity <= 1'b0;
    end else if (choosing) begin
      parity <= parity_choice;
    end
  end

  assign load_end = state == S_WALK && !end_sent && (stop || refused) && read_held == '0
                    && !awaiting && grant_count == '0 && !op_pending;

  // ---------------------------------------------------------------------------
  // Walk registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      job_bank <= '0;
      job_frame <= '0;
      job_tail <= '0;
      job_writer_ok <= 1'b0;
      cur <= '0;
      first <= 1'b0;
      stop <= 1'b0;
      reason <= END_TAIL;
      refused <= 1'b0;
      end_sent <= 1'b0;
      read_held <= '0;
      read_address <= '0;
      awaiting <= 1'b0;
      await_ram <= '0;
    end else begin
      awaiting <= read_taken;
      if (read_taken) begin
        await_ram <= (read_valid & read_take) == 4'b0001 ? 2'd0
                   : (read_valid & read_take) == 4'b0010 ? 2'd1
                   : (read_valid & read_take) == 4'b0100 ? 2'd2 : 2'd3;
        read_held <= '0;
      end
      if (refused || refusal) begin
        read_held <= '0;
      end
      if (read_issue) begin
        read_held <= 4'b0001 << read_slot[9:8];
        read_address <= read_slot[7:0];
      end

      if (advance) begin
        cur <= waiter.next;
        first <= 1'b0;
      end
      if (stop_now) begin
        stop <= 1'b1;
        reason <= stop_reason;
      end
      if (refusal) begin
        refused <= 1'b1;
      end
      if (load_end) begin
        end_sent <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (job_valid) begin
            job_bank <= job.bank;
            job_frame <= job.frame;
            job_tail <= job.tail;
            job_writer_ok <= job.writer_ok;
            cur <= job.head;
            first <= 1'b1;
            state <= S_START;
          end
        end
        S_START: begin
          if (push_done) begin
            if (cur == job_tail) begin
              stop <= 1'b1;
              reason <= END_TAIL;
            end
            state <= S_WALK;
          end
        end
        S_WALK: begin
          if (end_result) begin
            stop <= 1'b0;
            refused <= 1'b0;
            end_sent <= 1'b0;
            if (outcome.new_job) begin
              job_bank <= outcome.job.bank;
              job_frame <= outcome.job.frame;
              job_tail <= outcome.job.tail;
              job_writer_ok <= outcome.job.writer_ok;
              cur <= outcome.job.head;
              first <= 1'b1;
              state <= S_START;
            end else begin
              state <= S_DRAIN;
            end
          end
        end
        S_DRAIN: begin
          if (push_done) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Operation register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      op_pending <= 1'b0;
      op_finish <= 1'b0;
      op_slot <= '0;
      op_waiter <= '0;
      op_first <= 1'b0;
      op_reason <= END_TAIL;
      sent_last <= 1'b0;
    end else begin
      sent_last <= op_valid;
      if (op_valid) begin
        op_pending <= 1'b0;
      end
      if (load_grant) begin
        op_pending <= 1'b1;
        op_finish <= 1'b0;
        op_slot <= cur;
        op_waiter <= waiter;
        op_first <= first;
      end else if (load_end) begin
        op_pending <= 1'b1;
        op_finish <= 1'b1;
        op_slot <= cur;
        op_reason <= refused ? END_COUNT_FULL : reason;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant slots in flight
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_read <= '0;
      grant_count <= '0;
    end else begin
      grant_read <= grant_read + 3'(grant_result);
      grant_count <= grant_count + 4'(load_grant) - 4'(grant_result);
    end
  end

  always_ff @(posedge clk) begin
    if (load_grant) begin
      grant_slot[3'(grant_read + grant_count[2:0])] <= cur;
    end
  end

  // ---------------------------------------------------------------------------
  // Chain of granted slots, pushed to the free lists after the end result
  // ---------------------------------------------------------------------------

  logic              append;
  logic [SLOT_W-1:0] append_slot;

  // An emptied list also hands back its tail slot
  always_comb begin
    append = 1'b0;
    append_slot = grant_slot[grant_read];
    if (grant_result && outcome.granted) begin
      append = 1'b1;
    end else if (end_result && outcome.list_empty) begin
      append = 1'b1;
      append_slot = job_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
      push_chain <= '0;
    end else begin
      if (push_take) begin
        push_valid <= 1'b0;
        push_chain.length <= '0;
      end
      if (append) begin
        if (push_chain.length == '0) begin
          push_chain.first <= append_slot;
        end
        push_chain.last <= append_slot;
        push_chain.length <= push_chain.length + 11'd1;
      end
      if (end_result) begin
        push_valid <= append || push_chain.length != '0;
      end
    end
  end

endmodule
