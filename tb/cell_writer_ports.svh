// Cell writer ports and instance

  // The bench declares rst_core_n, rst_dq_n, scan_en and test_mode before this, with its own start values
  logic          clk_core = 0;
  logic          clk_dq = 0;
  logic [7:0]    arr_valid = '0;
  logic [7:0]    arr_ready;
  logic [63:0]   arr_queue = '0;
  logic [7:0]    arr_sop = '0;
  logic [7:0]    arr_eop = '0;
  logic [511:0]  arr_desc = '0;
  logic [15:0]   bw_valid;
  logic [223:0]  bw_addr;
  logic [15:0]   bw_sop;
  logic [15:0]   bw_eop;
  logic [1023:0] bw_desc;
  logic [7:0]    lw_valid;
  logic [63:0]   lw_queue;
  logic [127:0]  lw_prev;
  logic [127:0]  lw_next;
  logic [127:0]  lw_head;
  logic [87:0]   lw_count;
  logic          fr_valid = 0;
  logic          fr_ready;
  logic [63:0]   fr_ptr = '0;
  logic          fr_request;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  cell_writer dut (.*);
