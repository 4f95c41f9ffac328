// Primitive port driver

module mbin_prim_driver
  import mbin_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        valid,
  output logic [63:0] data,
  input  logic        ready
);

  bit [63:0] words[$];
  int gaps[$];
  int accepted;
  longint first_accept_cycle;
  longint last_accept_cycle;
  bit hold;

  initial begin
    valid = 1'b0;
    data = '0;
    accepted = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    hold = 1'b0;
  end

  // Queue a word after an idle gap
  function automatic void push(bit [63:0] word, int gap = 0);
    words.push_back(word);
    gaps.push_back(gap);
  endfunction

  function automatic int queued();
    return words.size();
  endfunction

  function automatic void clear();
    words.delete();
    gaps.delete();
  endfunction

  // Present the head word at once, between clock edges
  function automatic void offer_now();
    if (words.size() > 0) begin
      gaps[0] = 0;
      valid = 1'b1;
      data = words[0];
    end
  endfunction

  function automatic void drop();
    valid = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      bit taken;
      taken = valid && ready;
      if (taken) begin
        board.accept_word(data);
        accepted <= accepted + 1;
        if (first_accept_cycle < 0) first_accept_cycle <= board.cycle;
        last_accept_cycle <= board.cycle;
        if (words.size() > 0) begin
          void'(words.pop_front());
          void'(gaps.pop_front());
        end
      end
      if (!valid || taken) begin
        if (words.size() > 0 && !hold) begin
          if (gaps[0] > 0) begin
            gaps[0]--;
            valid <= 1'b0;
          end else begin
            valid <= 1'b1;
            data <= words[0];
          end
        end else begin
          valid <= 1'b0;
        end
      end
    end
  end

endmodule
