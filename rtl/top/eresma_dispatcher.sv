// Candidate dispatcher
//
// Two line registers hold the oldest staged line and the one behind it. Each cycle every bank
// with a credit takes its first unsent candidate from the oldest line, or from the newer line
// when the oldest has none left for that bank, so a conflict in one line does not idle the
// other banks. A line is read from the ring whenever the registers will have room for it when
// its data lands, one cycle after the read.
module eresma_dispatcher (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             ring_nonempty,
  output logic             ring_read,
  input  logic [239:0]     ring_line,
  input  logic [3:0]       bank_credit,
  output logic [3:0]       bank_valid,
  output logic [3:0][8:0]  bank_set,
  output logic [3:0][13:0] bank_tag,
  output logic [3:0][29:0] bank_target,
  output logic [3:0][1:0]  bank_type,
  output logic [2:0]       dispatched
);

  import eresma_pkg::*;

  localparam int SLOTS = 6;
  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [8:0]              line_set [2];
  logic [11:0]             line_fold [2];
  logic [3:0]              line_bank [2][SLOTS];
  logic [1:0]              line_slot [2][SLOTS];
  logic [29:0]             line_target [2][SLOTS];
  logic [1:0]              line_type [2][SLOTS];
  logic [SLOTS-1:0]        pending [2];
  logic                    head;
  logic                    arriving;

  logic [SLOTS-1:0]        want [2][4];
  logic [SLOTS-1:0]        first [2][4];
  logic [SLOTS-1:0]        grant [2][4];
  logic [3:0]              any [2];
  logic [3:0]              take_line [2];
  logic [SLOTS-1:0]        pending_left [2];
  logic [1:0]              occupied;
  logic                    head_next;
  logic                    load_slot;
  logic [1:0]              load;
  logic [SLOTS-1:0]        arriving_pending;

  logic [CREDIT_WIDTH-1:0] credit_count [4];
  logic [CREDIT_WIDTH-1:0] credit_next [4];
  logic [3:0]              credit_return;
  logic [3:0]              credit_ok;
  logic [3:0]              send;

  logic [8:0]              send_set [4];
  logic [13:0]             send_tag [4];
  logic [29:0]             send_target [4];
  logic [1:0]              send_type [4];

  // Per-bank choice of candidate
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < SLOTS; j++) begin
          want[s][k][j] = pending[s][j] && line_bank[s][j][k];
        end
      end
    end

    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < SLOTS; j++) begin
          first[s][k][j] = want[s][k][j];
          for (int i = 0; i < j; i++) begin
            first[s][k][j] = first[s][k][j] && !want[s][k][i];
          end
        end
        any[s][k] = |want[s][k];
      end
    end
  end

  // Grants
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      send[k] = credit_ok[k] && (any[0][k] || any[1][k]);
    end

    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 4; k++) begin
        take_line[s][k] = credit_ok[k] && any[s][k] && ((head == 1'(s)) || !any[1-s][k]);
        grant[s][k] = take_line[s][k] ? first[s][k] : '0;
      end
      pending_left[s] = pending[s] & ~(grant[s][0] | grant[s][1] | grant[s][2] | grant[s][3]);
      occupied[s] = |pending_left[s];
    end
  end

  // Line slots and the ring read
  assign head_next = (!occupied[head] && occupied[!head]) ? !head : head;
  assign load_slot = occupied[head_next] ? !head_next : head_next;
  assign load[0] = arriving && !load_slot;
  assign load[1] = arriving && load_slot;

  // A read is only issued when the line it brings will find a free register, counting the line
  // that is landing at the end of this cycle.
  assign ring_read = !reset && ring_nonempty && ((2'(occupied[0]) + 2'(occupied[1]) + 2'(arriving)) <= 2'd1);

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      arriving_pending[j] = ring_line[218:216] > 3'(j);
    end
  end

  // The bank of each candidate is decoded on the way in, which keeps it off the grant path.
  for (genvar s = 0; s < 2; s++) begin : slot
    logic        line_clock;
    logic [8:0]  set;
    logic [11:0] fold;

    eresma_clock_gate u_line_gate (
      .clk(clk),
      .enable(load[s]),
      .test_enable(scan_en),
      .gated_clk(line_clock)
    );

    always_ff @(posedge line_clock) begin
      set <= ring_line[239:231];
      fold <= ring_line[230:219];
    end

    assign line_set[s] = set;
    assign line_fold[s] = fold;

    for (genvar j = 0; j < SLOTS; j++) begin : candidate
      logic [3:0]  bank;
      logic [1:0]  number;
      logic [29:0] target;
      logic [1:0]  branch_type;

      always_ff @(posedge line_clock) begin
        bank <= 4'b0001 << (ring_line[36*j+34 +: 2] ^ ring_line[232:231]);
        number <= ring_line[36*j+32 +: 2];
        target <= ring_line[36*j+2 +: 30];
        branch_type <= ring_line[36*j +: 2];
      end

      assign line_bank[s][j] = bank;
      assign line_slot[s][j] = number;
      assign line_target[s][j] = target;
      assign line_type[s][j] = branch_type;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending[0] <= '0;
      pending[1] <= '0;
      head <= 1'b0;
      arriving <= 1'b0;
    end else begin
      pending[0] <= load[0] ? arriving_pending : pending_left[0];
      pending[1] <= load[1] ? arriving_pending : pending_left[1];
      head <= head_next;
      arriving <= ring_read;
    end
  end

  // Credits
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_next[k] = credit_count[k] - CREDIT_WIDTH'(send[k]) + CREDIT_WIDTH'(credit_return[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
      credit_ok <= '1;
      for (int k = 0; k < 4; k++) begin
        credit_count[k] <= CREDIT_WIDTH'(QUEUE_DEPTH);
      end
    end else begin
      credit_return <= bank_credit;
      for (int k = 0; k < 4; k++) begin
        credit_count[k] <= credit_next[k];
        credit_ok[k] <= credit_next[k] != '0;
      end
    end
  end

  // Bank output registers
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      send_set[k] = '0;
      send_tag[k] = '0;
      send_target[k] = '0;
      send_type[k] = '0;
      for (int s = 0; s < 2; s++) begin
        send_set[k] = send_set[k] | ({9{take_line[s][k]}} & line_set[s]);
        send_tag[k] = send_tag[k] | ({14{take_line[s][k]}} & {2'b00, line_fold[s]});
        for (int j = 0; j < SLOTS; j++) begin
          send_tag[k] = send_tag[k] | ({14{grant[s][k][j]}} & {line_slot[s][j], 12'd0});
          send_target[k] = send_target[k] | ({30{grant[s][k][j]}} & line_target[s][j]);
          send_type[k] = send_type[k] | ({2{grant[s][k][j]}} & line_type[s][j]);
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : port
    logic        port_clock;
    logic [8:0]  set;
    logic [13:0] tag;
    logic [29:0] target;
    logic [1:0]  branch_type;

    eresma_clock_gate u_port_gate (
      .clk(clk),
      .enable(send[k]),
      .test_enable(scan_en),
      .gated_clk(port_clock)
    );

    always_ff @(posedge port_clock) begin
      set <= send_set[k];
      tag <= send_tag[k];
      target <= send_target[k];
      branch_type <= send_type[k];
    end

    assign bank_set[k] = set;
    assign bank_tag[k] = tag;
    assign bank_target[k] = target;
    assign bank_type[k] = branch_type;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid <= '0;
      dispatched <= '0;
    end else begin
      bank_valid <= send;
      dispatched <= 3'(send[0]) + 3'(send[1]) + 3'(send[2]) + 3'(send[3]);
    end
  end

endmodule
