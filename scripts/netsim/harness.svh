// Design under test, its ports and ring tasks for the netlist benches.

`ifndef CONTEXT_BITS
`define CONTEXT_BITS 52
`endif

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit clocks_run = 1'b0;
  realtime clk_period = 8.333ns;
  realtime ring_period = 40ns;

  initial begin
    wait (clocks_run);
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    wait (clocks_run);
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  // PORTS
  logic rst_n;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic mbist_en;
  logic mbist_done;
  logic mbist_fail;

`ifdef RXE_TOP
  localparam int CHAINS = 8;
  localparam string LEVEL = "rxe_top";
  localparam logic [2:0] NODE = 3'd4;

  logic s0_axis_tvalid;
  logic s0_axis_tready;
  logic [31:0] s0_axis_tdata;
  logic [3:0] s0_axis_tkeep;
  logic s0_axis_tlast;
  logic [`CONTEXT_BITS-1:0] s0_axis_tuser;
  logic s1_axis_tvalid;
  logic s1_axis_tready;
  logic [31:0] s1_axis_tdata;
  logic [3:0] s1_axis_tkeep;
  logic s1_axis_tlast;
  logic [`CONTEXT_BITS-1:0] s1_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [`CONTEXT_BITS-1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  rxe_top dut (.*);

  // Data inputs stay unknown, so that no control output can lean on them.
  task automatic idle_inputs();
    s0_axis_tvalid = 1'b0;
    s0_axis_tdata = 'x;
    s0_axis_tkeep = 'x;
    s0_axis_tlast = 'x;
    s0_axis_tuser = 'x;
    s1_axis_tvalid = 1'b0;
    s1_axis_tdata = 'x;
    s1_axis_tkeep = 'x;
    s1_axis_tlast = 'x;
    s1_axis_tuser = 'x;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  function automatic logic [6:0] control_outputs();
    return {s0_axis_tready, s1_axis_tready, m_axis_tvalid, ring_out_valid, mbist_done, mbist_fail, 1'b0};
  endfunction

  localparam string CONTROL_NAMES[7] = '{"s0_axis_tready", "s1_axis_tready", "m_axis_tvalid",
    "ring_out_valid", "mbist_done", "mbist_fail", ""};
  localparam int CONTROLS = 6;
`else
  localparam int CHAINS = 2;
  localparam string LEVEL = "rxe_cluster";
  localparam logic [2:0] NODE = 3'd2;

  logic [1:0] node_id = NODE[1:0];
  logic disp_valid;
  logic disp_flow;
  logic disp_first;
  logic disp_last;
  logic [1:0] disp_bytes;
  logic [31:0] disp_data;
  logic [`CONTEXT_BITS-1:0] disp_context;
  logic [4:0] disp_tag;
  logic cred_valid;
  logic cred_flow;
  logic vrd_valid;
  logic vrd_flow;
  logic [4:0] vrd_tag;
  logic [31:0] vrd_data;
  logic [`CONTEXT_BITS-1:0] vrd_context;
  logic busy;
  logic wake;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  rxe_cluster dut (.*);

  // Data inputs stay unknown, so that no control output can lean on them.
  task automatic idle_inputs();
    disp_valid = 1'b0;
    disp_flow = 'x;
    disp_first = 'x;
    disp_last = 'x;
    disp_bytes = 'x;
    disp_data = 'x;
    disp_context = 'x;
    disp_tag = 'x;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  function automatic logic [6:0] control_outputs();
    return {cred_valid, vrd_valid, busy, wake, ring_out_valid, mbist_done, mbist_fail};
  endfunction

  localparam string CONTROL_NAMES[7] = '{"cred_valid", "vrd_valid", "busy", "wake",
    "ring_out_valid", "mbist_done", "mbist_fail"};
  localparam int CONTROLS = 7;
`endif

  // RING ACCESS
  // One packet, each frame driven at a falling edge of the ring clock.
  task automatic ring_send(logic [15:0] frames[$]);
    foreach (frames[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frames[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  function automatic logic [15:0] ring_header(logic [2:0] node, bit write, logic [2:0] space, logic [8:0] address);
    return {node, write, space, address};
  endfunction

  // A register write, then the least spacing before the node's next packet
  task automatic ring_write(logic [2:0] node, logic [8:0] address, logic [15:0] value);
    ring_send('{ring_header(node, 1'b1, 3'd0, address), value});
    repeat (8) @(negedge ring_clk);
  endtask

  // A register read, then the fetch that carries its data back. The fill is taken from
  // the frames that leave on ring_out behind the fetch's header.
  task automatic ring_read(logic [2:0] node, logic [8:0] address, output logic [63:0] data, output bit seen);
    logic [15:0] frames[$];
    int filled;
    ring_send('{ring_header(node, 1'b0, 3'd0, address)});
    repeat (24) @(negedge ring_clk);
    frames = '{ring_header(node, 1'b0, 3'd7, 9'd0), 16'h0, 16'h0, 16'h0, 16'h0};
    fork
      ring_send(frames);
      begin
        seen = 1'b0;
        filled = -1;
        data = 'x;
        repeat (40) begin
          @(posedge ring_clk);
          #1;
          if (ring_out_valid === 1'b1) begin
            if (filled < 0 && ring_out_data === frames[0]) begin
              filled = 0;
            end else if (filled >= 0 && filled < 4) begin
              data[16 * filled +: 16] = ring_out_data;
              filled++;
            end
          end
        end
        seen = (filled == 4);
      end
    join
  endtask
