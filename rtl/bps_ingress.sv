// ============================================================================
// bps_ingress.sv : packet parsing, packet checks and registers
// ============================================================================

module bps_ingress
  import bps_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // Input stream
  input  logic          srs_valid,
  output logic          srs_ready,
  input  logic [127:0]  srs_data,
  input  logic          srs_last,

  // Input buffer
  output logic          beat_write,
  output logic [2:0]    beat_index,
  output logic [127:0]  beat_data,
  output logic          vector_commit,
  output side_entry_t   commit_entry,
  input  logic          slot_free,

  // Configuration read
  output logic          read_claim,
  input  logic          read_grant,
  output logic          rsp_push,
  output logic [63:0]   rsp_word
);

  // ==========================================================================
  // Packet types, register addresses and parser states
  // ==========================================================================

  localparam logic [3:0] TYPE_VECTOR = 4'd1;
  localparam logic [3:0] TYPE_WRITE  = 4'd2;
  localparam logic [3:0] TYPE_READ   = 4'd3;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_SHIFT        = 8'h01;
  localparam logic [7:0] ADDR_NOISE        = 8'h02;
  localparam logic [7:0] ADDR_VECTOR_COUNT = 8'h03;
  localparam logic [7:0] ADDR_USER_COUNT   = 8'h04;
  localparam logic [7:0] ADDR_ERROR_COUNT  = 8'h05;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    VECTOR_DATA,
    DROP
  } parser_state_t;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic          ready_q;
  logic          accept;
  logic          beat_valid_q;
  logic          beat_last_q;
  logic [127:0]  beat_q;
  logic          input_clk;

  assign srs_ready = ready_q & ~reset;
  assign accept    = srs_valid & srs_ready;

  // The input register loads in every ready cycle, so its gate enable comes
  // from a register and not from the srs_valid port.
  bps_clock_gate input_gate (
    .clk         (clk),
    .enable      (srs_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_q      <= srs_data;
    beat_last_q <= srs_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
    end
  end

  // ==========================================================================
  // Header fields
  // ==========================================================================

  logic [3:0]  header_type;
  logic [15:0] header_tag;
  logic        header_first;
  logic        header_last;
  logic [7:0]  header_address;
  logic [15:0] header_write_data;

  assign header_type       = beat_q[3:0];
  assign header_tag        = beat_q[19:4];
  assign header_first      = beat_q[20];
  assign header_last       = beat_q[21];
  assign header_address    = beat_q[31:24];
  assign header_write_data = beat_q[47:32];

  // ==========================================================================
  // Parser
  // ==========================================================================

  parser_state_t state_q;
  parser_state_t state_d;
  logic [2:0]    data_index_q;
  logic [2:0]    data_index_d;
  logic          vector_good_q;
  logic          vector_good_d;
  logic [15:0]   vector_tag_q;
  logic [15:0]   vector_tag_d;
  logic          vector_first_q;
  logic          vector_first_d;
  logic          vector_last_q;
  logic          vector_last_d;

  logic          user_open_q;
  logic [15:0]   user_tag_q;
  logic [3:0]    shift_q;
  logic [15:0]   noise_q;
  logic [31:0]   vector_count_q;
  logic [31:0]   user_count_q;
  logic [31:0]   error_count_q;

  logic          read_claim_q;
  logic          read_claim_d;
  logic [15:0]   read_tag_q;
  logic [7:0]    read_address_q;

  logic          error_found;
  logic          commit;
  logic          shift_write;
  logic          noise_write;
  logic          read_start;
  logic          data_write;
  logic          user_violation;
  logic          read_known;

  // Checks E5 to E7 against the user state
  assign user_violation = header_first ? user_open_q : (~user_open_q | (header_tag != user_tag_q));

  assign read_known = header_address <= ADDR_ERROR_COUNT;

  always_comb begin
    state_d        = state_q;
    data_index_d   = data_index_q;
    vector_good_d  = vector_good_q;
    vector_tag_d   = vector_tag_q;
    vector_first_d = vector_first_q;
    vector_last_d  = vector_last_q;
    error_found    = 1'b0;
    commit         = 1'b0;
    shift_write    = 1'b0;
    noise_write    = 1'b0;
    read_start     = 1'b0;
    data_write     = 1'b0;

    if (beat_valid_q) begin
      case (state_q)
        EXPECT_HEADER: begin
          case (header_type)
            TYPE_VECTOR: begin
              if (beat_last_q) begin
                error_found = 1'b1;
              end else begin
                state_d        = VECTOR_DATA;
                data_index_d   = 3'd0;
                vector_good_d  = ~user_violation;
                vector_tag_d   = header_tag;
                vector_first_d = header_first;
                vector_last_d  = header_last;
              end
            end
            TYPE_WRITE: begin
              if (!beat_last_q) begin
                state_d = DROP;
              end else if (header_address == ADDR_SHIFT) begin
                shift_write = 1'b1;
              end else if (header_address == ADDR_NOISE) begin
                noise_write = 1'b1;
              end else begin
                error_found = 1'b1;
              end
            end
            TYPE_READ: begin
              if (!beat_last_q) begin
                state_d = DROP;
              end else begin
                read_start  = 1'b1;
                error_found = ~read_known;
              end
            end
            default: begin
              if (beat_last_q) begin
                error_found = 1'b1;
              end else begin
                state_d = DROP;
              end
            end
          endcase
        end

        VECTOR_DATA: begin
          data_write = vector_good_q;
          if (beat_last_q) begin
            state_d     = EXPECT_HEADER;
            commit      = vector_good_q & (data_index_q == 3'd7);
            error_found = ~commit;
          end else if (data_index_q == 3'd7) begin
            state_d = DROP;
          end else begin
            data_index_d = data_index_q + 3'd1;
          end
        end

        default: begin
          if (beat_last_q) begin
            state_d     = EXPECT_HEADER;
            error_found = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q        <= EXPECT_HEADER;
      data_index_q   <= 3'd0;
      vector_good_q  <= 1'b0;
      vector_tag_q   <= 16'd0;
      vector_first_q <= 1'b0;
      vector_last_q  <= 1'b0;
    end else begin
      state_q        <= state_d;
      data_index_q   <= data_index_d;
      vector_good_q  <= vector_good_d;
      vector_tag_q   <= vector_tag_d;
      vector_first_q <= vector_first_d;
      vector_last_q  <= vector_last_d;
    end
  end

  // ==========================================================================
  // User state and registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      user_open_q    <= 1'b0;
      user_tag_q     <= 16'd0;
      shift_q        <= 4'd0;
      noise_q        <= 16'd0;
      vector_count_q <= 32'd0;
      user_count_q   <= 32'd0;
      error_count_q  <= 32'd0;
    end else begin
      if (commit) begin
        vector_count_q <= vector_count_q + 32'd1;
        if (vector_first_q) begin
          user_open_q  <= ~vector_last_q;
          user_tag_q   <= vector_tag_q;
          user_count_q <= user_count_q + 32'd1;
        end else if (vector_last_q) begin
          user_open_q <= 1'b0;
        end
      end
      if (shift_write) begin
        shift_q <= header_write_data[3:0];
      end
      if (noise_write) begin
        noise_q <= header_write_data[15:0];
      end
      if (error_found) begin
        error_count_q <= error_count_q + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Input buffer writes
  // ==========================================================================

  logic          beat_write_q;
  logic [2:0]    beat_index_q;
  logic [127:0]  beat_data_q;
  logic          commit_q;
  side_entry_t   commit_entry_q;
  logic          write_clk;

  bps_clock_gate write_gate (
    .clk         (clk),
    .enable      (data_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Index, data and side-queue entry stay put until the next data beat
  always_ff @(posedge write_clk) begin
    beat_index_q         <= data_index_q;
    beat_data_q          <= beat_q;
    commit_entry_q.tag   <= vector_tag_q;
    commit_entry_q.first <= vector_first_q;
    commit_entry_q.last  <= vector_last_q;
    commit_entry_q.shift <= shift_q;
    commit_entry_q.noise <= noise_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_write_q <= 1'b0;
      commit_q     <= 1'b0;
    end else begin
      beat_write_q <= data_write;
      commit_q     <= commit;
    end
  end

  assign beat_write    = beat_write_q;
  assign beat_index    = beat_index_q;
  assign beat_data     = beat_data_q;
  assign vector_commit = commit_q;
  assign commit_entry  = commit_entry_q;

  // ==========================================================================
  // Configuration read
  // ==========================================================================

  logic [31:0] read_value;
  logic        read_error;

  assign read_claim_d = read_start | (read_claim_q & ~read_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_claim_q   <= 1'b0;
      read_tag_q     <= 16'd0;
      read_address_q <= 8'd0;
    end else begin
      read_claim_q <= read_claim_d;
      if (read_start) begin
        read_tag_q     <= header_tag;
        read_address_q <= header_address;
      end
    end
  end

  always_comb begin
    read_error = 1'b0;
    case (read_address_q)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_SHIFT:        read_value = {28'd0, shift_q};
      ADDR_NOISE:        read_value = {16'd0, noise_q};
      ADDR_VECTOR_COUNT: read_value = vector_count_q;
      ADDR_USER_COUNT:   read_value = user_count_q;
      ADDR_ERROR_COUNT:  read_value = error_count_q;
      default: begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  assign read_claim = read_claim_q;
  assign rsp_push   = read_claim_q & read_grant;
  assign rsp_word   = {read_value, 3'd0, read_error, read_address_q, read_tag_q, TYPE_READ};

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready drops for a cycle after every beat, so each beat is parsed before
  // the next one is taken. A good vector also waits for a free buffer slot.
  logic hold_input;

  assign hold_input = read_claim_d | ((state_d == VECTOR_DATA) & vector_good_d & ~slot_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~accept & ~hold_input;
    end
  end

endmodule
