// APB register file

module mrr_apb_regs #(
  parameter logic [103:0] RESET_SET = '0
) (
  input  logic         apb_pclk,
  input  logic         apb_reset_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         commit_busy,
  output logic         commit,
  output logic [103:0] staging
);

  localparam logic [31:0] ID_VALUE = 32'h4D52_5201;

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_ENABLE = 3'd1;
  localparam logic [2:0] WORD_COEF = 3'd2;
  localparam logic [2:0] WORD_PEAK_THR = 3'd3;
  localparam logic [2:0] WORD_WINDOW = 3'd4;
  localparam logic [2:0] WORD_RAIN = 3'd5;
  localparam logic [2:0] WORD_SCORE = 3'd6;
  localparam logic [2:0] WORD_COMMIT = 3'd7;

  logic [3:0]  enable;
  logic [23:0] coef;
  logic [19:0] peak_thr;
  logic [8:0]  window_bins;
  logic [6:0]  rain_width;
  logic [11:0] rain_amp;
  logic [7:0]  agree_tol;
  logic [3:0]  bonus;
  logic [7:0]  separation;
  logic [7:0]  penalty;

  logic        setup;
  logic        mapped;
  logic [2:0]  word;
  logic        error;
  logic [31:0] read_value;
  logic        access_write;
  logic [2:0]  access_word;
  logic        write_strobe;

  // Answer every selected transfer once
  // A transfer whose setup phase fell inside the reset release is still
  // answered, one wait state late, from its access phase.
  assign setup = apb_psel & ~apb_pready;
  assign word = apb_paddr[4:2];
  assign mapped = (apb_paddr[11:5] == 7'd0) & (apb_paddr[1:0] == 2'd0);
  assign error = ~mapped | (apb_pwrite & (word == WORD_ID));

  // Select the read value
  always_comb begin
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_ENABLE: read_value = {28'd0, enable};
      WORD_COEF: read_value = {8'd0, coef};
      WORD_PEAK_THR: read_value = {12'd0, peak_thr};
      WORD_WINDOW: read_value = {23'd0, window_bins};
      WORD_RAIN: read_value = {4'd0, rain_amp, 9'd0, rain_width};
      WORD_SCORE: read_value = {penalty, separation, 4'd0, bonus, agree_tol};
      default: read_value = {31'd0, commit_busy};
    endcase
  end

  // Answer in the access phase, straight from flops
  always_ff @(posedge apb_pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      access_write <= 1'b0;
      access_word <= WORD_ID;
    end else begin
      apb_pready <= setup;
      apb_pslverr <= setup & error;
      apb_prdata <= (setup & ~apb_pwrite & mapped) ? read_value : '0;
      access_write <= setup & apb_pwrite & ~error;
      access_word <= word;
    end
  end

  // Write at the end of the access phase
  assign write_strobe = access_write & apb_psel & apb_penable;
  assign commit = write_strobe & (access_word == WORD_COMMIT) & apb_pwdata[0];

  always_ff @(posedge apb_pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      enable <= RESET_SET[3:0];
      coef <= RESET_SET[27:4];
      peak_thr <= RESET_SET[47:28];
      window_bins <= RESET_SET[56:48];
      rain_width <= RESET_SET[63:57];
      rain_amp <= RESET_SET[75:64];
      agree_tol <= RESET_SET[83:76];
      bonus <= RESET_SET[87:84];
      separation <= RESET_SET[95:88];
      penalty <= RESET_SET[103:96];
    end else if (write_strobe) begin
      case (access_word)
        WORD_ENABLE: begin
          enable <= apb_pwdata[3:0];
        end
        WORD_COEF: begin
          coef <= apb_pwdata[23:0];
        end
        WORD_PEAK_THR: begin
          peak_thr <= apb_pwdata[19:0];
        end
        WORD_WINDOW: begin
          window_bins <= apb_pwdata[8:0];
        end
        WORD_RAIN: begin
          rain_width <= apb_pwdata[6:0];
          rain_amp <= apb_pwdata[27:16];
        end
        WORD_SCORE: begin
          agree_tol <= apb_pwdata[7:0];
          bonus <= apb_pwdata[11:8];
          separation <= apb_pwdata[23:16];
          penalty <= apb_pwdata[31:24];
        end
        default: begin
        end
      endcase
    end
  end

  // Pack the set in transfer order
  assign staging = {penalty, separation, bonus, agree_tol, rain_amp, rain_width, window_bins, peak_thr, coef, enable};

endmodule
