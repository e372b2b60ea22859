// rx line source: one OTUC framer's output at the line rate
`timescale 1ns / 1ps
module odtu_tb_rx_line
  import odtu_tb_pkg::*;
#(
  parameter int LINE = 0
) (
  input  logic             clk,
  input  longint unsigned  cycle,
  output logic [127:0]     data,
  output logic             valid,
  output logic             sof,
  output logic             mf_start
);

  int pace;
  int backlog;
  int frame;
  int word;
  int hold;
  bit running;
  logic [127:0] next_word;
  int trib;
  int unsigned seq;

  initial begin
    data = '0;
    valid = 0;
    sof = 0;
    mf_start = 0;
    running = 0;
    hold = 0;
  end

  function automatic bit send_now();
    case (rx_pacing[LINE])
      RX_BACK_TO_BACK: return word != 0 || backlog > 0;
      RX_JITTER: return backlog >= 8 || (backlog > 0 && $urandom_range(0, 3) != 0);
      default: return backlog > 0;
    endcase
  endfunction

  always @(posedge clk) begin
    mf_start <= 0;
    if (!running && cycle == rx_start[LINE]) begin
      running = 1;
      pace = PACE_WRAP - PACE_STEP;
      backlog = 0;
      frame = rx_first_frame;
      word = 0;
    end

    // A held line sends nothing for rx_delay cycles before its next frame, which moves all
    // of its later frames
    if (running && word == 0 && hold == 0 && rx_delay[LINE] > 0) begin
      hold = rx_delay[LINE];
      rx_delay[LINE] = 0;
    end

    if (running && hold > 0) begin
      hold--;
      valid <= 0;
      sof <= 0;
    end else if (running) begin
      pace += PACE_STEP;
      if (pace >= PACE_WRAP) begin
        pace -= PACE_WRAP;
        backlog++;
      end

      // The word schedule of a spreading framer is the reference: a back-to-back framer starts
      // each frame when that schedule does and sends the rest of it in consecutive cycles, and a
      // jittering one lags the schedule by up to 8 words at random.
      if (send_now()) begin
        if (word == rx_stop_word[LINE]) begin
          rx_stop_word[LINE] = -1;
          rx_silent[LINE] = 1;
          rx_down[LINE] = 1;
        end
        backlog--;
        next_word = rx_word(LINE, frame, word);

        // Progress for the fabric checker
        if (parse_block(next_word, trib, seq)) begin
          if (!rx_down[LINE] && !rx_silent[LINE]) begin
            rx_sent_last[LINE][trib] = seq;
            rx_sent_any[LINE][trib] = 1;
          end
        end

        // A line that is down keeps its words but loses its start flags, since the framer
        // counts loss of frame only from missing flags.
        data <= next_word;
        valid <= !rx_silent[LINE];
        if (!rx_silent[LINE])
          rx_word_cycle[LINE] = cycle;
        sof <= word == 0 && !rx_down[LINE] && !rx_silent[LINE];
        mf_start <= word == 0 && frame % MF_FRAMES == 0;
        word++;
        if (word == FRAME_WORDS) begin
          word = 0;
          frame++;
        end
        rx_frame[LINE] = frame;
      end else begin
        valid <= 0;
        sof <= 0;
      end
    end
  end

endmodule
