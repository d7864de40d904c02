// Clearwater-TMU package

package tmu_pkg;

  // engine sizing
  localparam int WALKERS = 5;
  localparam int WALKER_BITS = 3;
  localparam int RESULT_SLOTS = 6;
  localparam int ENGINES = 4;
  localparam int ENTRIES = 1024;

  // field widths
  localparam int CONTEXT_BITS = 16;
  localparam int SOURCE_BITS = 20;
  localparam int TAG_BITS = 32;
  localparam int PAYLOAD_BITS = 48;
  localparam int KEY_BITS = 70;
  localparam int ENTRY_BITS = 128;
  localparam int POINTER_BITS = 10;
  localparam int COUNT_BITS = 11;
  localparam int BIN_BITS = 11;
  localparam int LIST_BITS = 31;
  localparam int HEAD_BITS = 39;

  // request and entry bit positions
  localparam int CONTEXT_LSB = 0;
  localparam int SOURCE_LSB = 16;
  localparam int TAG_LSB = 36;
  localparam int ANY_SOURCE_BIT = 68;
  localparam int ANY_TAG_BIT = 69;
  localparam int NEXT_LSB = 70;
  localparam int PAYLOAD_LSB = 80;
  localparam int PORT_PAYLOAD_LSB = 68;
  localparam int PORT_ANY_SOURCE_BIT = 116;
  localparam int PORT_ANY_TAG_BIT = 117;

  // head-table word bit positions
  localparam int HEAD_LSB = 0;
  localparam int TAIL_LSB = 10;
  localparam int COUNT_LSB = 20;
  localparam int CHECK_LSB = 32;

  // result status codes
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_STORED = 2'd1;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // result bit positions
  localparam int RESULT_KIND_BIT = 2;
  localparam int RESULT_BIN_LSB = 3;
  localparam int RESULT_CONTEXT_LSB = 16;
  localparam int RESULT_HANDLE_LSB = 32;
  localparam int RESULT_DESCRIPTOR_LSB = 80;

  // bin hash
  function automatic logic [BIN_BITS-1:0] bin_hash(input logic [CONTEXT_BITS-1:0] context_value);
    logic [BIN_BITS-1:0] bin;
    for (int i = 0; i < BIN_BITS; i++) begin
      bin[i] = context_value[i] ^ context_value[(i + 5) % 16] ^ context_value[(i + 11) % 16] ^ context_value[(i + 13) % 16];
    end
    return bin;
  endfunction

  // ECC column of each data bit
  function automatic logic [5:0] ecc_column(input int data_bit);
    int found;
    found = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (found == data_bit) begin
          return 6'(value);
        end
        found++;
      end
    end
    return 6'd0;
  endfunction

  // ECC check bits of a data word
  function automatic logic [6:0] ecc_encode(input logic [31:0] data);
    logic [6:0] check;
    check = '0;
    for (int d = 0; d < 32; d++) begin
      for (int j = 0; j < 6; j++) begin
        if (ecc_column(d)[j]) begin
          check[j] = check[j] ^ data[d];
        end
      end
    end
    check[6] = ^{data, check[5:0]};
    return check;
  endfunction

  // ECC syndrome of a stored word
  function automatic logic [5:0] ecc_syndrome(input logic [HEAD_BITS-1:0] word);
    return ecc_encode(word[31:0])[5:0] ^ word[37:32];
  endfunction

  // ECC decode: corrected word, corrected flag, uncorrectable flag
  function automatic logic [HEAD_BITS+1:0] ecc_decode(input logic [HEAD_BITS-1:0] word);
    logic [5:0] syndrome;
    logic parity;
    logic [HEAD_BITS-1:0] fixed;
    logic corrected;
    logic uncorrectable;
    syndrome = ecc_syndrome(word);
    parity = ^word;
    fixed = word;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (parity) begin
      if (syndrome == 6'd0) begin
        fixed[38] = ~word[38];
        corrected = 1'b1;
      end else if ((syndrome & (syndrome - 6'd1)) == 6'd0) begin
        for (int j = 0; j < 6; j++) begin
          if (syndrome == 6'(1 << j)) begin
            fixed[32 + j] = ~word[32 + j];
          end
        end
        corrected = 1'b1;
      end else begin
        uncorrectable = 1'b1;
        for (int d = 0; d < 32; d++) begin
          if (syndrome == ecc_column(d)) begin
            fixed[d] = ~word[d];
            corrected = 1'b1;
            uncorrectable = 1'b0;
          end
        end
      end
    end else if (syndrome != 6'd0) begin
      uncorrectable = 1'b1;
    end
    return {uncorrectable, corrected, fixed};
  endfunction

endpackage
