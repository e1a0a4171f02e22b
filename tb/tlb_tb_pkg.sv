package tlb_tb_pkg;

  import tlb_ref_pkg::*;

  typedef struct {
    bit write;
    logic [3:0] node;
    bit done;
    logic [1:0] reserved;
    logic [7:0] address;
    logic [15:0] data;
    int id;
    int reset_after;
  } ring_job_t;

  tlb_ref_model model;
  tlb_random random;

  // traffic settings, changed by the test sequence
  int request_gap_percent = 0;
  int rsp_ready_percent [4] = '{100, 100, 100, 100};
  int arready_percent = 100;
  int ack_ready_percent = 100;
  int ack_hold_cycles = 0;
  int latency_min = 20;
  int latency_max = 20;
  int hub_reset_delay = 11;
  int ring_other_percent = 0;

  // request and command queues
  request_t request_queue [4][$];
  bit request_presenting [4];
  command_t command_queue [$];
  int commands_accepted = 0;
  int commands_acked = 0;
  int commands_abandoned = 0;
  bit command_busy = 0;
  command_t command_current;
  longint command_accept_edge = 0;
  bit command_ack_up = 0;

  // core reset state, updated on the rising edge of clk
  longint reset_start_edge = 1;
  longint reset_end_edge = -1000;
  bit reset_low = 1;
  longint rst_history = 0;
  longint core_reset_from = 0;
  longint core_reset_to = 1;
  longint present_from_edge [4] = '{0, 0, 0, 0};
  longint command_present_from = 0;
  bit expect_open_idle = 0;
  bit ports_open = 0;
  longint ports_open_edge = 0;
  int core_resets = 0;

  // ring state
  longint ring_edge_count = 0;
  longint ring_reset_from = 0;
  longint ring_reset_to = 1;
  bit ring_reset_low = 1;
  longint ring_release_edge = -1000;
  longint ring_release_clk_edge = -1000;
  longint ring_fall_edge = -1000;
  bit ring_low_at_core_release = 0;
  int ring_reset_leaks = 0;
  ring_job_t ring_queue [$];
  logic [15:0] ring_result [int];
  int ring_next_id = 1;
  logic [15:0] ring_ctrl = 16'h0003;
  logic [15:0] ring_walker_limit = 16'(tlb_pkg::WALKERS);

  // read traffic seen by the memory hub
  int reads_total = 0;
  int reads_outstanding = 0;
  int reads_outstanding_max = 0;
  int reads_of_word [longint];
  int reads_of_walker [64];
  longint read_watch_page = -1;
  longint read_watch_edge = -1;
  longint beat_watch_word = -1;
  longint beat_watch_edge = -1;
  int reads_near_reset [int];
  bit hub_in_reset = 0;

  function automatic void clear_read_counts();
    reads_total = 0;
    reads_outstanding_max = reads_outstanding;
    reads_of_word.delete();
  endfunction

endpackage
