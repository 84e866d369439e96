// Page control of the match finder.
// A start pulse clears the bucket valid bits and sends two preload steps to C4,
// after which the groups enter C0 one per advance. Each stage keeps the valid bit
// and base position of its group, up to the out stage that the parser reads. The
// finder is idle again once the last group has been taken, or at once on abort.
module pce_finder_control
  import pce_pkg::*;
#(
  localparam int unsigned L = MATCH_LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,
  input  logic                start,
  input  logic                start_buffer,
  input  logic                abort,
  output logic                idle,
  output logic                compress_buffer,
  output logic                valid_clear,
  output logic [1:0]          preload,
  output logic                advanced,
  output logic                valid1,
  output logic                valid3,
  output logic                valid4,
  output logic [12:0]         base0,
  output logic [12:0]         base1,
  output logic [12:0]         base3,
  output logic [11:0]         base6,
  output logic [12:0]         base7,
  output logic                out_valid,
  output logic                out_first,
  output logic                out_last,
  output logic [12:0]         out_base,
  output logic [L-1:0]        out_exists
);

  typedef enum logic [1:0] {
    IDLE,
    BOOT,
    RUN,
    DRAIN
  } state_t;

  state_t           state;
  logic [7:0]       stage_valid;
  logic [7:0][12:0] stage_base;
  logic [1:0]       boot_step;
  logic [12:0]      next_base;
  logic             last_issue;
  logic             advance_clk;

  assign idle = state == IDLE;
  assign valid_clear = state == IDLE && start;
  assign preload[0] = state == BOOT && boot_step == 2'd0;
  assign preload[1] = state == BOOT && boot_step == 2'd1;
  assign last_issue = next_base + 13'(L) >= 13'(PAGE_BYTES);

  // page state
  always_ff @(posedge clk)
    if (!rst_n || abort) begin
      state <= IDLE;
      boot_step <= 2'd0;
      next_base <= '0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            state <= BOOT;
            boot_step <= 2'd0;
            next_base <= '0;
          end
        BOOT:
          if (advance) begin
            boot_step <= boot_step + 2'd1;
            if (boot_step == 2'd2)
              state <= RUN;
          end
        RUN:
          if (advance) begin
            next_base <= next_base + 13'(L);
            if (last_issue)
              state <= DRAIN;
          end
        DRAIN:
          if (advance && out_valid && out_last)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (!rst_n)
      compress_buffer <= 1'b0;
    else if (state == IDLE && start)
      compress_buffer <= start_buffer;

  always_ff @(posedge clk)
    if (!rst_n)
      advanced <= 1'b0;
    else
      advanced <= advance;

  // stage valid bits
  always_ff @(posedge clk)
    if (!rst_n || abort) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= {stage_valid[6:0], state == RUN};
      out_valid <= stage_valid[7];
    end

  pce_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // stage base positions and the out stage, read only beside their valid bits
  always_ff @(posedge advance_clk) begin
    stage_base <= {stage_base[6:0], next_base};
    out_base <= stage_base[7];
    out_first <= stage_base[7] == '0;
    out_last <= stage_base[7] + 13'(L) >= 13'(PAGE_BYTES);
    for (int i = 0; i < L; i++)
      out_exists[i] <= stage_base[7] + 13'(i) < 13'(PAGE_BYTES);
  end

  assign valid1 = stage_valid[1];
  assign valid3 = stage_valid[3];
  assign valid4 = stage_valid[4];
  assign base0 = stage_base[0];
  assign base1 = stage_base[1];
  assign base3 = stage_base[3];
  assign base6 = stage_base[6][11:0];
  assign base7 = stage_base[7];

endmodule
