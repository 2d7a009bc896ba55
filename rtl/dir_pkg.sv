// Directory slice types and constants

package dir_pkg;

  // Directory entry, 57 bits under SEC-DED
  typedef struct packed {
    logic [5:0]  ptt;
    logic [15:0] sharers;
    logic [3:0]  region;
    logic [2:0]  state;
    logic [27:0] tag;
  } entry_t;

  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_S = 3'd1;
  localparam logic [2:0] STATE_M = 3'd2;
  localparam logic [2:0] STATE_BG = 3'd4;
  localparam logic [2:0] STATE_BE = 3'd5;

  // GETS 0, GETX 1, PUTS 2, PUTM 3
  localparam logic [1:0] OP_GETX = 2'd1;

  // Response codes, GRANT_S being 0
  localparam logic [2:0] RSP_GRANT_X = 3'd1;
  localparam logic [2:0] RSP_PUT_ACK = 3'd2;
  localparam logic [2:0] RSP_RETRY = 3'd3;
  localparam logic [2:0] RSP_ERROR = 3'd4;

  // Pipeline operation kinds
  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_PASS = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  // Response as queued for the router
  typedef struct packed {
    logic [41:0] line;
    logic [5:0]  tile;
    logic [1:0]  opcode;
    logic [2:0]  code;
  } response_t;

  // Hamming position of data bit index, skipping the powers of two
  function automatic logic [5:0] secded_position(input int index);
    int count;
    logic [5:0] position;
    count = 0;
    position = 6'd0;
    for (int candidate = 1; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate[5:0];
        end
        count++;
      end
    end
    return position;
  endfunction

  // Data bits covered by Hamming check bit
  function automatic logic [56:0] secded_mask(input int check);
    logic [56:0] mask;
    logic [5:0] position;
    for (int index = 0; index < 57; index++) begin
      position = secded_position(index);
      mask[index] = position[check];
    end
    return mask;
  endfunction

endpackage
