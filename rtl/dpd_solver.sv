// Coefficient solver
module dpd_solver
  import dpd_pkg::*;
(
  input  logic        clk_solve,
  input  logic        rst,
  input  logic        solve_start,
  input  logic [31:0] energy_floor,
  input  logic [31:0] load_ratio,
  input  logic [63:0] corr_mem_rdata,
  output logic        solve_mem_enable,
  output logic        solve_mem_write,
  output logic [6:0]  solve_mem_addr,
  output logic [63:0] solve_mem_data,
  output logic        solve_done,
  output logic        solve_error,
  output logic [2:0]  solve_error_code,
  output logic        coefficient_write,
  output logic [4:0]  coefficient_index,
  output logic [31:0] coefficient_data
);

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_HALF = 32'h3F00_0000;
  localparam logic [31:0] FP_NINTH = 32'h3DE3_8E39;
  localparam logic [6:0] UPPER = 7'd64;
  localparam logic [5:0] CROSS = 6'd45;

  // Sequencer states
  typedef enum logic [3:0] {
    S_IDLE,
    S_CONVERT,
    S_WAIT,
    S_LOAD,
    S_FACTOR,
    S_SCALE,
    S_BACK,
    S_OUTPUT,
    S_DONE,
    S_FAIL
  } state_t;

  typedef enum logic [2:0] {
    RESUME_FLOOR,
    RESUME_LOAD,
    RESUME_PIVOT,
    RESUME_ROW,
    RESUME_BACK,
    RESUME_FINISH
  } resume_t;

  typedef enum logic [1:0] {
    JOB_HEADER,
    JOB_TERMS,
    JOB_COMBINE
  } job_phase_t;

  // Read kinds
  localparam logic [2:0] READ_NONE = 3'd0;
  localparam logic [2:0] READ_U = 3'd1;
  localparam logic [2:0] READ_W = 3'd2;
  localparam logic [2:0] READ_C0 = 3'd3;
  localparam logic [2:0] READ_CONVERT = 3'd4;
  localparam logic [2:0] READ_COEFFICIENT = 3'd5;

  // Operation kinds and operand selects
  localparam logic [1:0] OP_ADDEND = 2'd0;
  localparam logic [1:0] OP_COMBINE = 2'd1;
  localparam logic [1:0] OP_LOAD = 2'd2;
  localparam logic [1:0] OP_HALF = 2'd3;

  localparam logic [2:0] A_U_REAL = 3'd0;
  localparam logic [2:0] A_U_IMAG = 3'd1;
  localparam logic [2:0] A_ONE = 3'd2;
  localparam logic [2:0] A_INVERSE = 3'd3;
  localparam logic [2:0] A_LOAD = 3'd4;
  localparam logic [2:0] A_SUM = 3'd5;

  localparam logic [2:0] B_READ_REAL = 3'd0;
  localparam logic [2:0] B_READ_IMAG = 3'd1;
  localparam logic [2:0] B_HELD_REAL = 3'd2;
  localparam logic [2:0] B_ONE = 3'd3;
  localparam logic [2:0] B_NINTH = 3'd4;
  localparam logic [2:0] B_RATIO = 3'd5;
  localparam logic [2:0] B_HALF = 3'd6;

  localparam logic [1:0] FINISH_NONE = 2'd0;
  localparam logic [1:0] FINISH_REAL = 2'd1;
  localparam logic [1:0] FINISH_IMAG = 2'd2;
  localparam logic [1:0] FINISH_PIVOT = 2'd3;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [2:0] select_a;
    logic [2:0] select_b;
    logic       negate;
    logic [2:0] dest;
    logic       first;
    logic [2:0] other;
    logic [1:0] finish;
    logic [6:0] address;
  } operation_t;

  typedef struct packed {
    logic [2:0] kind;
    logic       imaginary;
    logic       diagonal;
    logic       first;
    logic [5:0] index;
  } read_tag_t;

  localparam int PIPE = 11;

  // Word of entry (row, column); column 9 is the cross vector
  function automatic logic [5:0] entry_word(input logic [3:0] row, input logic [3:0] column);
    logic [5:0] offset;
    case (row)
      4'd0: offset = 6'd0;
      4'd1: offset = 6'd9;
      4'd2: offset = 6'd17;
      4'd3: offset = 6'd24;
      4'd4: offset = 6'd30;
      4'd5: offset = 6'd35;
      4'd6: offset = 6'd39;
      4'd7: offset = 6'd42;
      default: offset = 6'd44;
    endcase
    if (column == 4'd9) begin
      entry_word = CROSS + {2'b00, row};
    end else begin
      entry_word = offset + {2'b00, column} - {2'b00, row};
    end
  endfunction

  function automatic logic diagonal_entry(input logic [5:0] index);
    case (index)
      6'd0, 6'd9, 6'd17, 6'd24, 6'd30, 6'd35, 6'd39, 6'd42, 6'd44: diagonal_entry = 1'b1;
      default: diagonal_entry = 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] slot_read(input logic [31:0] values [6], input logic [2:0] slot);
    case (slot)
      3'd0: slot_read = values[0];
      3'd1: slot_read = values[1];
      3'd2: slot_read = values[2];
      3'd3: slot_read = values[3];
      3'd4: slot_read = values[4];
      default: slot_read = values[5];
    endcase
  endfunction

  function automatic logic writes_slot(input operation_t operation);
    writes_slot = operation.valid && (operation.kind == OP_ADDEND || operation.kind == OP_COMBINE);
  endfunction

  state_t state;
  resume_t resume;
  job_phase_t job_phase;
  logic [3:0] row;
  logic [3:0] column;
  logic [3:0] term;
  logic [1:0] phase;
  logic [1:0] combine_index;
  logic [5:0] entry_index;
  logic [1:0] load_step;
  logic [1:0] real_slot;
  logic real_wrapped;
  logic [1:0] imag_slot;
  logic imag_wrapped;
  logic [1:0] slot_busy [6];
  logic floor_fail;
  logic pivot_fail;
  logic pivot_check;

  operation_t operation_pipe [PIPE];
  read_tag_t read_pipe [2];
  logic read_valid [2];
  read_tag_t data_tag;
  logic data_valid;
  read_tag_t convert_pipe [4];
  logic convert_valid [4];

  logic [63:0] read_data;
  logic [63:0] u_data;
  logic [31:0] held_real;
  logic [31:0] multiply_a;
  logic [31:0] multiply_b;
  logic [31:0] multiply_result;
  logic [31:0] product;
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic [31:0] add_result;
  logic [31:0] slot_value [6];
  logic [31:0] converted;
  logic [31:0] convert_result;
  logic [31:0] load_value;
  logic [31:0] half_value;
  logic [31:0] pivot_value;
  logic [31:0] inverse;
  logic recip_busy;
  logic floor_ok;
  logic pivot_ok;

  logic [31:0] write_real;
  logic [31:0] write_imag;
  logic [6:0] write_address;
  logic write_pending;
  logic coefficient_second;
  logic [3:0] coefficient_entry;

  // Job parameters
  logic job_factor;
  logic job_scale;
  logic job_back;
  logic job_diagonal;
  logic job_has_terms;
  logic [3:0] term_first;
  logic [3:0] term_last;
  logic [6:0] job_address;
  logic [6:0] c0_address;
  logic [6:0] u_address;
  logic [6:0] w_address;

  assign job_factor = state == S_FACTOR;
  assign job_scale = state == S_SCALE;
  assign job_back = state == S_BACK;
  assign job_diagonal = job_factor && (column == row);
  assign job_has_terms = job_factor ? (row != 4'd0) : (job_back && column != 4'd8);
  assign term_first = job_back ? column + 4'd1 : 4'd0;
  assign term_last = job_factor ? row - 4'd1 : 4'd8;
  assign job_address = job_factor ? {1'b0, entry_word(row, column)} : (job_scale ? UPPER + {1'b0, entry_word(row, column)} : UPPER + {1'b0, entry_word(column, 4'd9)});
  assign c0_address = job_back ? UPPER + {1'b0, entry_word(column, 4'd9)} : {1'b0, entry_word(row, column)};
  assign u_address = job_factor ? UPPER + {1'b0, entry_word(term, row)} : UPPER + {1'b0, entry_word(column, term)};
  assign w_address = job_factor ? {1'b0, entry_word(term, column)} : UPPER + {1'b0, entry_word(term, 4'd9)};

  // Pipeline occupancy
  logic pipeline_busy;

  always_comb begin
    pipeline_busy = data_valid || write_pending || recip_busy || pivot_check || coefficient_second || coefficient_write;
    for (int stage = 0; stage < PIPE; stage++) begin
      pipeline_busy = pipeline_busy || operation_pipe[stage].valid;
    end
    for (int stage = 0; stage < 2; stage++) begin
      pipeline_busy = pipeline_busy || read_valid[stage];
    end
    for (int stage = 0; stage < 4; stage++) begin
      pipeline_busy = pipeline_busy || convert_valid[stage];
    end
  end

  // Sequencer: choose the next bundle
  operation_t bundle;
  read_tag_t bundle_tag;
  logic bundle_read;
  logic [6:0] bundle_address;
  logic combine_ready;
  logic [2:0] combine_dest;
  logic [2:0] combine_other;
  logic combine_last;

  state_t state_next;
  resume_t resume_next;
  job_phase_t job_phase_next;
  logic [3:0] row_next;
  logic [3:0] column_next;
  logic [3:0] term_next;
  logic [1:0] phase_next;
  logic [1:0] combine_index_next;
  logic [5:0] entry_index_next;
  logic [1:0] load_step_next;
  logic [1:0] real_slot_next;
  logic real_wrapped_next;
  logic [1:0] imag_slot_next;
  logic imag_wrapped_next;
  logic done_next;
  logic error_next;
  logic [2:0] error_code_next;
  logic job_end;

  always_comb begin
    case (combine_index)
      2'd0: begin
        combine_dest = 3'd0;
        combine_other = 3'd1;
      end
      2'd1: begin
        combine_dest = 3'd3;
        combine_other = 3'd4;
      end
      2'd2: begin
        combine_dest = 3'd0;
        combine_other = 3'd2;
      end
      default: begin
        combine_dest = 3'd3;
        combine_other = 3'd5;
      end
    endcase
    combine_ready = (slot_busy[combine_dest] == 2'd0) && (slot_busy[combine_other] == 2'd0);
    combine_last = (combine_index == 2'd3) || !job_has_terms;
  end

  always_comb begin
    bundle = '0;
    bundle_tag = '0;
    bundle_read = 1'b0;
    bundle_address = 7'd0;
    state_next = state;
    resume_next = resume;
    job_phase_next = job_phase;
    row_next = row;
    column_next = column;
    term_next = term;
    phase_next = phase;
    combine_index_next = combine_index;
    entry_index_next = entry_index;
    load_step_next = load_step;
    real_slot_next = real_slot;
    real_wrapped_next = real_wrapped;
    imag_slot_next = imag_slot;
    imag_wrapped_next = imag_wrapped;
    done_next = 1'b0;
    error_next = 1'b0;
    error_code_next = solve_error_code;
    job_end = 1'b0;

    case (state)
      S_IDLE: begin
        if (solve_start) begin
          state_next = S_CONVERT;
          entry_index_next = 6'd0;
          phase_next = 2'd0;
          error_code_next = ERROR_NONE;
        end
      end

      // Read both words of an entry, leave two cycles for the writes
      S_CONVERT: begin
        phase_next = phase + 2'd1;
        if (phase == 2'd0) begin
          bundle_read = 1'b1;
          bundle_address = {entry_index, 1'b0};
          bundle_tag = '{kind: READ_CONVERT, imaginary: 1'b0, diagonal: diagonal_entry(entry_index), first: entry_index == 6'd0, index: entry_index};
        end else if (phase == 2'd1) begin
          bundle_read = 1'b1;
          bundle_address = {entry_index, 1'b1};
          bundle_tag = '{kind: READ_CONVERT, imaginary: 1'b1, diagonal: 1'b0, first: 1'b0, index: entry_index};
        end else if (phase == 2'd3) begin
          entry_index_next = entry_index + 6'd1;
          if (entry_index == 6'(CORR_ENTRIES - 1)) begin
            state_next = S_WAIT;
            resume_next = RESUME_FLOOR;
          end
        end
      end

      S_WAIT: begin
        if (!pipeline_busy) begin
          case (resume)
            RESUME_FLOOR: begin
              if (floor_fail) begin
                state_next = S_FAIL;
                error_code_next = ERROR_ENERGY_FLOOR;
              end else begin
                state_next = S_LOAD;
                load_step_next = 2'd0;
              end
            end
            RESUME_LOAD: begin
              if (load_step == 2'd2) begin
                state_next = S_FACTOR;
                row_next = 4'd0;
                column_next = 4'd0;
                job_phase_next = JOB_HEADER;
                phase_next = 2'd0;
              end else begin
                state_next = S_LOAD;
                load_step_next = load_step + 2'd1;
              end
            end
            RESUME_PIVOT: begin
              if (pivot_fail) begin
                state_next = S_FAIL;
                error_code_next = ERROR_PIVOT;
              end else begin
                state_next = S_SCALE;
                column_next = row + 4'd1;
                job_phase_next = JOB_HEADER;
                phase_next = 2'd0;
              end
            end
            RESUME_ROW: begin
              job_phase_next = JOB_HEADER;
              phase_next = 2'd0;
              if (row == 4'd8) begin
                state_next = S_BACK;
                column_next = 4'd7;
              end else begin
                state_next = S_FACTOR;
                row_next = row + 4'd1;
                column_next = row + 4'd1;
              end
            end
            RESUME_BACK: begin
              job_phase_next = JOB_HEADER;
              phase_next = 2'd0;
              if (column == 4'd0) begin
                state_next = S_OUTPUT;
                column_next = 4'd0;
              end else begin
                state_next = S_BACK;
                column_next = column - 4'd1;
              end
            end
            default: begin
              state_next = S_DONE;
            end
          endcase
        end
      end

      // Mean of the diagonal, load and half load
      S_LOAD: begin
        bundle.valid = 1'b1;
        bundle.kind = (load_step == 2'd2) ? OP_HALF : OP_LOAD;
        bundle.select_a = (load_step == 2'd0) ? A_SUM : A_LOAD;
        bundle.select_b = (load_step == 2'd0) ? B_NINTH : ((load_step == 2'd1) ? B_RATIO : B_HALF);
        state_next = S_WAIT;
        resume_next = RESUME_LOAD;
      end

      S_FACTOR, S_SCALE, S_BACK: begin
        case (job_phase)
          // First addends: c0 scaled by one or by the inverse pivot, then the load
          JOB_HEADER: begin
            phase_next = phase + 2'd1;
            case (phase)
              2'd0: begin
                bundle.valid = 1'b1;
                bundle.kind = OP_ADDEND;
                bundle.select_a = job_scale ? A_INVERSE : A_ONE;
                bundle.select_b = B_READ_REAL;
                bundle.dest = 3'd0;
                bundle.first = 1'b1;
                bundle.finish = (!job_has_terms && !job_diagonal) ? FINISH_REAL : FINISH_NONE;
                bundle.address = job_address;
                real_slot_next = 2'd1;
                real_wrapped_next = 1'b0;
                imag_slot_next = 2'd0;
                imag_wrapped_next = 1'b0;
              end
              2'd1: begin
                bundle_read = 1'b1;
                bundle_address = c0_address;
                bundle_tag.kind = READ_C0;
                bundle.valid = 1'b1;
                bundle.kind = OP_ADDEND;
                bundle.select_a = job_scale ? A_INVERSE : A_ONE;
                bundle.select_b = B_READ_IMAG;
                bundle.dest = 3'd3;
                bundle.first = 1'b1;
                bundle.finish = (!job_has_terms && !job_diagonal) ? FINISH_IMAG : FINISH_NONE;
                bundle.address = job_address;
                imag_slot_next = 2'd1;
              end
              2'd2: begin
                if (job_diagonal) begin
                  bundle.valid = 1'b1;
                  bundle.kind = OP_ADDEND;
                  bundle.select_a = A_LOAD;
                  bundle.select_b = B_ONE;
                  bundle.dest = 3'd1;
                  bundle.first = 1'b1;
                  real_slot_next = 2'd2;
                end
              end
              default: begin
                combine_index_next = 2'd0;
                term_next = term_first;
                if (job_has_terms) begin
                  job_phase_next = JOB_TERMS;
                end else if (job_diagonal) begin
                  job_phase_next = JOB_COMBINE;
                end else begin
                  job_end = 1'b1;
                end
              end
            endcase
          end

          // One term: four products from u and w
          JOB_TERMS: begin
            phase_next = phase + 2'd1;
            bundle.valid = 1'b1;
            bundle.kind = OP_ADDEND;
            bundle.address = job_address;
            if (!phase[0]) begin
              bundle.dest = {1'b0, real_slot};
              bundle.first = !real_wrapped;
              real_slot_next = (real_slot == 2'd2) ? 2'd0 : real_slot + 2'd1;
              real_wrapped_next = real_wrapped || (real_slot == 2'd2);
            end else begin
              bundle.dest = 3'd3 + {1'b0, imag_slot};
              bundle.first = !imag_wrapped;
              imag_slot_next = (imag_slot == 2'd2) ? 2'd0 : imag_slot + 2'd1;
              imag_wrapped_next = imag_wrapped || (imag_slot == 2'd2);
            end
            case (phase)
              2'd0: begin
                bundle_read = 1'b1;
                bundle_address = u_address;
                bundle_tag.kind = READ_U;
                bundle.select_a = A_U_REAL;
                bundle.select_b = B_READ_REAL;
                bundle.negate = 1'b1;
              end
              2'd1: begin
                bundle_read = 1'b1;
                bundle_address = w_address;
                bundle_tag.kind = READ_W;
                bundle.select_a = A_U_REAL;
                bundle.select_b = B_READ_IMAG;
                bundle.negate = 1'b1;
              end
              2'd2: begin
                bundle.select_a = A_U_IMAG;
                bundle.select_b = B_READ_IMAG;
                bundle.negate = job_factor;
              end
              default: begin
                bundle.select_a = A_U_IMAG;
                bundle.select_b = B_HELD_REAL;
                bundle.negate = !job_factor;
                term_next = term + 4'd1;
                if (term == term_last) begin
                  job_phase_next = JOB_COMBINE;
                end
              end
            endcase
          end

          // Add the partial sums once they have left the adder
          default: begin
            if (combine_ready) begin
              bundle.valid = 1'b1;
              bundle.kind = OP_COMBINE;
              bundle.dest = combine_dest;
              bundle.other = combine_other;
              bundle.address = job_address;
              if (combine_index >= 2'd2 || !job_has_terms) begin
                if (combine_dest == 3'd0) begin
                  bundle.finish = job_diagonal ? FINISH_PIVOT : FINISH_REAL;
                end else begin
                  bundle.finish = job_diagonal ? FINISH_NONE : FINISH_IMAG;
                end
              end
              combine_index_next = combine_index + 2'd1;
              if (combine_last) begin
                job_end = 1'b1;
              end
            end
          end
        endcase
      end

      // Read each solution entry once, send both parts
      S_OUTPUT: begin
        phase_next = {1'b0, !phase[0]};
        if (!phase[0]) begin
          bundle_read = 1'b1;
          bundle_address = UPPER + {1'b0, entry_word(column, 4'd9)};
          bundle_tag.kind = READ_COEFFICIENT;
          bundle_tag.index = {2'b00, column};
        end else begin
          column_next = column + 4'd1;
          if (column == 4'd8) begin
            state_next = S_WAIT;
            resume_next = RESUME_FINISH;
          end
        end
      end

      S_DONE: begin
        done_next = 1'b1;
        state_next = S_IDLE;
      end

      default: begin
        error_next = 1'b1;
        state_next = S_IDLE;
      end
    endcase

    // Close the job and pick the next one
    if (job_end) begin
      job_phase_next = JOB_HEADER;
      phase_next = 2'd0;
      if (job_back || column == 4'd9) begin
        state_next = S_WAIT;
        resume_next = job_factor ? RESUME_PIVOT : (job_scale ? RESUME_ROW : RESUME_BACK);
      end else begin
        column_next = column + 4'd1;
      end
    end
  end

  // Sequencer registers
  always_ff @(posedge clk_solve) begin
    if (rst) begin
      state <= S_IDLE;
      resume <= RESUME_FLOOR;
      job_phase <= JOB_HEADER;
      phase <= 2'd0;
      solve_done <= 1'b0;
      solve_error <= 1'b0;
      solve_error_code <= ERROR_NONE;
    end else begin
      state <= state_next;
      resume <= resume_next;
      job_phase <= job_phase_next;
      phase <= phase_next;
      solve_done <= done_next;
      solve_error <= error_next;
      solve_error_code <= error_code_next;
    end
  end

  always_ff @(posedge clk_solve) begin
    row <= row_next;
    column <= column_next;
    term <= term_next;
    combine_index <= combine_index_next;
    entry_index <= entry_index_next;
    load_step <= load_step_next;
    real_slot <= real_slot_next;
    real_wrapped <= real_wrapped_next;
    imag_slot <= imag_slot_next;
    imag_wrapped <= imag_wrapped_next;
  end

  // Scoreboard: an add may read a slot four bundles after its producer
  always_ff @(posedge clk_solve) begin
    for (int slot = 0; slot < 6; slot++) begin
      if (rst) begin
        slot_busy[slot] <= 2'd0;
      end else if (writes_slot(bundle) && bundle.dest == 3'(slot)) begin
        slot_busy[slot] <= 2'd3;
      end else if (slot_busy[slot] != 2'd0) begin
        slot_busy[slot] <= slot_busy[slot] - 2'd1;
      end
    end
  end

  // Memory port: reads first, the pending write in a free cycle
  logic write_now;

  assign write_now = write_pending && !bundle_read;

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      solve_mem_enable <= 1'b0;
      solve_mem_write <= 1'b0;
    end else begin
      solve_mem_enable <= bundle_read || write_now;
      solve_mem_write <= write_now;
    end
    solve_mem_addr <= bundle_read ? bundle_address : write_address;
    solve_mem_data <= {write_imag, write_real};
  end

  // Read tags follow the macro's latency
  always_ff @(posedge clk_solve) begin
    if (rst) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid[0] <= bundle_read;
      read_valid[1] <= read_valid[0];
      data_valid <= read_valid[1];
    end
    read_pipe[0] <= bundle_tag;
    read_pipe[1] <= read_pipe[0];
    data_tag <= read_pipe[1];
  end

  // Register the read data and keep the operands of a term
  always_ff @(posedge clk_solve) begin
    if (read_valid[1]) begin
      read_data <= corr_mem_rdata;
    end
    if (data_valid && data_tag.kind == READ_U) begin
      u_data <= read_data;
    end
    if (data_valid && data_tag.kind == READ_W) begin
      held_real <= read_data[31:0];
    end
  end

  // Convert integers to FP32
  dpd_fp_convert u_convert (
    .clk(clk_solve),
    .value(read_data[47:0]),
    .result(convert_result)
  );

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      for (int stage = 0; stage < 4; stage++) begin
        convert_valid[stage] <= 1'b0;
      end
    end else begin
      convert_valid[0] <= data_valid && data_tag.kind == READ_CONVERT;
      for (int stage = 1; stage < 4; stage++) begin
        convert_valid[stage] <= convert_valid[stage-1];
      end
    end
    convert_pipe[0] <= data_tag;
    for (int stage = 1; stage < 4; stage++) begin
      convert_pipe[stage] <= convert_pipe[stage-1];
    end
    converted <= convert_result;
  end

  // Check each unloaded diagonal entry against the floor
  logic [31:0] floor_value;

  always_ff @(posedge clk_solve) begin
    if (state == S_IDLE) begin
      floor_value <= energy_floor;
    end
  end

  dpd_fp_compare u_floor (
    .a(converted),
    .b(floor_value),
    .greater_equal(floor_ok)
  );

  logic convert_diagonal;

  assign convert_diagonal = convert_valid[3] && !convert_pipe[3].imaginary && convert_pipe[3].diagonal;

  always_ff @(posedge clk_solve) begin
    if (state == S_IDLE) begin
      floor_fail <= 1'b0;
    end else if (convert_diagonal && !floor_ok) begin
      floor_fail <= 1'b1;
    end
  end

  // Operation pipeline
  operation_t adder_entry;

  always_comb begin
    adder_entry = operation_pipe[7];
    if (convert_diagonal) begin
      adder_entry = '0;
      adder_entry.valid = 1'b1;
      adder_entry.kind = OP_ADDEND;
      adder_entry.dest = 3'd0;
      adder_entry.first = convert_pipe[3].first;
    end
  end

  always_ff @(posedge clk_solve) begin
    operation_pipe[0] <= bundle;
    for (int stage = 1; stage < PIPE; stage++) begin
      operation_pipe[stage] <= operation_pipe[stage-1];
    end
    operation_pipe[8] <= adder_entry;

    // Reset the valid bits only
    if (rst) begin
      for (int stage = 0; stage < PIPE; stage++) begin
        operation_pipe[stage].valid <= 1'b0;
      end
    end
  end

  // Multiplier operands
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_comb begin
    case (operation_pipe[3].select_a)
      A_U_REAL: operand_a = u_data[31:0];
      A_U_IMAG: operand_a = u_data[63:32];
      A_INVERSE: operand_a = inverse;
      A_LOAD: operand_a = load_value;
      A_SUM: operand_a = slot_value[0];
      default: operand_a = FP_ONE;
    endcase
    case (operation_pipe[3].select_b)
      B_READ_REAL: operand_b = read_data[31:0];
      B_READ_IMAG: operand_b = read_data[63:32];
      B_HELD_REAL: operand_b = held_real;
      B_NINTH: operand_b = FP_NINTH;
      B_RATIO: operand_b = load_ratio;
      B_HALF: operand_b = FP_HALF;
      default: operand_b = FP_ONE;
    endcase
  end

  always_ff @(posedge clk_solve) begin
    multiply_a <= {operand_a[31] ^ operation_pipe[3].negate, operand_a[30:0]};
    multiply_b <= operand_b;
    product <= multiply_result;
  end

  dpd_fp_mul u_multiply (
    .clk(clk_solve),
    .a(multiply_a),
    .b(multiply_b),
    .product(multiply_result)
  );

  always_ff @(posedge clk_solve) begin
    if (operation_pipe[7].valid && operation_pipe[7].kind == OP_LOAD) begin
      load_value <= product;
    end
    if (operation_pipe[7].valid && operation_pipe[7].kind == OP_HALF) begin
      half_value <= product;
    end
  end

  // Adder operands
  always_ff @(posedge clk_solve) begin
    add_x <= adder_entry.first ? 32'd0 : slot_read(slot_value, adder_entry.dest);
    if (adder_entry.kind == OP_COMBINE) begin
      add_y <= slot_read(slot_value, adder_entry.other);
    end else if (convert_diagonal) begin
      add_y <= converted;
    end else begin
      add_y <= product;
    end
  end

  dpd_fp_add u_add (
    .clk(clk_solve),
    .a(add_x),
    .b(add_y),
    .sum(add_result)
  );

  // Results leave the adder into their slot
  operation_t adder_exit;

  assign adder_exit = operation_pipe[10];

  always_ff @(posedge clk_solve) begin
    if (writes_slot(adder_exit)) begin
      slot_value[adder_exit.dest] <= add_result;
    end
  end

  // Collect a result pair for the memory write
  always_ff @(posedge clk_solve) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      if (write_now) begin
        write_pending <= 1'b0;
      end
      if (writes_slot(adder_exit) && adder_exit.finish == FINISH_IMAG) begin
        write_pending <= 1'b1;
      end
      if (convert_valid[3] && convert_pipe[3].imaginary) begin
        write_pending <= 1'b1;
      end
    end
    if (writes_slot(adder_exit) && adder_exit.finish == FINISH_REAL) begin
      write_real <= add_result;
    end
    if (writes_slot(adder_exit) && adder_exit.finish == FINISH_IMAG) begin
      write_imag <= add_result;
      write_address <= adder_exit.address;
    end
    if (convert_valid[3] && !convert_pipe[3].imaginary) begin
      write_real <= converted;
    end
    if (convert_valid[3] && convert_pipe[3].imaginary) begin
      write_imag <= converted;
      write_address <= {1'b0, convert_pipe[3].index};
    end
  end

  // Pivot test and reciprocal
  logic pivot_start;

  assign pivot_start = writes_slot(adder_exit) && adder_exit.finish == FINISH_PIVOT;

  always_ff @(posedge clk_solve) begin
    if (pivot_start) begin
      pivot_value <= add_result;
    end
  end

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      pivot_check <= 1'b0;
    end else begin
      pivot_check <= pivot_start;
    end
    if (state == S_IDLE) begin
      pivot_fail <= 1'b0;
    end else if (pivot_check && !pivot_ok) begin
      pivot_fail <= 1'b1;
    end
  end

  dpd_fp_compare u_pivot (
    .a(pivot_value),
    .b(half_value),
    .greater_equal(pivot_ok)
  );

  dpd_fp_recip u_recip (
    .clk(clk_solve),
    .rst(rst),
    .start(pivot_start),
    .divisor(add_result),
    .busy(recip_busy),
    .result(inverse)
  );

  // Coefficient write port
  always_ff @(posedge clk_solve) begin
    if (rst) begin
      coefficient_write <= 1'b0;
      coefficient_second <= 1'b0;
    end else begin
      coefficient_write <= (data_valid && data_tag.kind == READ_COEFFICIENT) || coefficient_second;
      coefficient_second <= data_valid && data_tag.kind == READ_COEFFICIENT;
    end
    if (data_valid && data_tag.kind == READ_COEFFICIENT) begin
      coefficient_entry <= data_tag.index[3:0];
      coefficient_index <= {data_tag.index[3:0], 1'b0};
      coefficient_data <= read_data[31:0];
    end else begin
      coefficient_index <= {coefficient_entry, 1'b1};
      coefficient_data <= read_data[63:32];
    end
  end

  // An add never reads a slot whose producer is still in the adder
  function automatic logic in_adder(input logic [2:0] slot);
    in_adder = 1'b0;
    for (int stage = 8; stage < PIPE; stage++) begin
      if (writes_slot(operation_pipe[stage]) && operation_pipe[stage].dest == slot) begin
        in_adder = 1'b1;
      end
    end
  endfunction

  always_ff @(posedge clk_solve) begin
    if (!rst && writes_slot(adder_entry) && !adder_entry.first) begin
      assert (!in_adder(adder_entry.dest))
        else $error("solver: add reads slot %0d before its producer left the adder", adder_entry.dest);
    end
    if (!rst && writes_slot(adder_entry) && adder_entry.kind == OP_COMBINE) begin
      assert (!in_adder(adder_entry.other))
        else $error("solver: add reads slot %0d before its producer left the adder", adder_entry.other);
    end
    if (!rst && convert_diagonal) begin
      assert (!operation_pipe[7].valid)
        else $error("solver: conversion sum met a product at the adder");
    end
    if (!rst && write_pending && !write_now) begin
      assert (!(writes_slot(adder_exit) && adder_exit.finish == FINISH_REAL))
        else $error("solver: result overwrote a pending write");
      assert (!(convert_valid[3] && !convert_pipe[3].imaginary))
        else $error("solver: converted entry overwrote a pending write");
    end
  end

endmodule
