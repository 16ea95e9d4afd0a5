// ============================================================
// lku_stimulus_pkg.sv  Input packet sequences for lku_tb
// ============================================================
`timescale 1ns/1ps

package lku_stimulus_pkg;

  import lku_tb_pkg::*;

  typedef struct packed {
    logic [15:0]  gap;
    logic [127:0] packet;
  } stimulus_t;

  class lku_stimulus;

    // unsent packets and gaps
    stimulus_t queue [$];
    int gap_percent;
    int gap_limit;

    // current job
    qm31_t z;
    qm31_t alpha;
    m31_t  tuple_v0 [256];
    m31_t  tuple_v1 [256];
    m31_t  tuple_v2 [256];
    int    table_indices [$];

    // A zero sum of -1 leaves the zero-sum flag unchecked.
    flags_t intended_flags [$];
    int     intended_zero_sum [$];

    function new();
      queue.delete();
      gap_percent = 0;
      gap_limit = 1;
      z = QM31_ZERO;
      alpha = QM31_ZERO;
      foreach (tuple_v0[index]) begin
        tuple_v0[index] = '0;
        tuple_v1[index] = '0;
        tuple_v2[index] = '0;
      end
      table_indices.delete();
      intended_flags.delete();
      intended_zero_sum.delete();
    endfunction

    // ============================================================
    // Random values
    // ============================================================
    function logic [127:0] random_word();
      return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    function m31_t random_value();
      int unsigned choice;

      choice = $urandom_range(31, 0);
      if (choice == 0) begin
        return '0;
      end
      if (choice == 1) begin
        return P - 1;
      end
      if (choice == 2) begin
        return 31'd1;
      end
      return m31_t'($urandom_range(P - 1, 0));
    endfunction

    function m31_t random_nonzero();
      return m31_t'($urandom_range(P - 1, 1));
    endfunction

    function qm31_t random_qm31();
      qm31_t value;

      value.a.re = random_value();
      value.a.im = random_value();
      value.b.re = random_value();
      value.b.im = random_value();
      return value;
    endfunction

    function m31_t extreme_value();
      case ($urandom_range(7, 0))
        0: return '0;
        1: return 31'd1;
        2: return 31'd2;
        3: return P - 1;
        4: return P - 2;
        5: return 31'h40000000;
        6: return 31'h3FFFFFFF;
        default: return 31'h40000001;
      endcase
    endfunction

    function logic chance(input int percent);
      return $urandom_range(99, 0) < percent;
    endfunction

    // ============================================================
    // Queue
    // ============================================================
    function void send(input logic [127:0] packet);
      stimulus_t item;

      item.gap = '0;
      if (chance(gap_percent)) begin
        item.gap = 16'($urandom_range(gap_limit, 1));
      end
      item.packet = packet;
      queue.push_back(item);
    endfunction

    function void intend(input flags_t flags, input int zero_sum);
      intended_flags.push_back(flags);
      intended_zero_sum.push_back(zero_sum);
    endfunction

    function void forget_intents();
      intended_flags.delete();
      intended_zero_sum.delete();
    endfunction

    // ============================================================
    // Packets
    // ============================================================
    function logic [127:0] row_packet(input int index);
      return entry_packet(KIND_ROW, tuple_v0[index], tuple_v1[index], tuple_v2[index], 8'(index), random_word());
    endfunction

    function logic [127:0] table_packet(input int index);
      return entry_packet(KIND_TABLE, tuple_v0[index], tuple_v1[index], tuple_v2[index], 8'(index),
                          random_word());
    endfunction

    function logic [127:0] bad_kind_packet();
      logic [127:0] packet;
      int kind;

      kind = $urandom_range(10, 0);
      if (kind != 0) begin
        kind = kind + 5;
      end
      packet = random_word();
      packet[127:124] = 4'(kind);
      return packet;
    endfunction

    function logic [127:0] with_value_p(input logic [127:0] packet, input int position);
      logic [127:0] result;

      result = packet;
      result[31 * position +: 31] = P;
      return result;
    endfunction

    function qm31_t with_limb_p(input qm31_t value);
      logic [123:0] limbs;

      limbs = value;
      limbs[31 * $urandom_range(3, 0) +: 31] = P;
      return limbs;
    endfunction

    function logic [127:0] stray_packet();
      case ($urandom_range(4, 0))
        0: return row_packet($urandom_range(255, 0));
        1: return table_packet($urandom_range(255, 0));
        2: return challenge_packet(KIND_CHAL_Z, random_qm31());
        3: return challenge_packet(KIND_CHAL_ALPHA, with_limb_p(random_qm31()));
        default: return bad_kind_packet();
      endcase
    endfunction

    function logic [127:0] bad_job_packet();
      case ($urandom_range(2, 0))
        0: return job_packet('0, 9'($urandom_range(511, 0)), random_word());
        1: return job_packet(31'($urandom_range(300, 1)), '0, random_word());
        default: return job_packet(31'($urandom_range(300, 0)), 9'($urandom_range(511, 257)), random_word());
      endcase
    endfunction

    function logic [127:0] any_challenge_packet();
      return challenge_packet(chance(50) ? KIND_CHAL_Z : KIND_CHAL_ALPHA, random_qm31());
    endfunction

    // z zeroing one denominator
    function qm31_t zeroing_z(input int index);
      return qm31_sub(QM31_ZERO, denominator(QM31_ZERO, alpha, tuple_v0[index], tuple_v1[index], tuple_v2[index]));
    endfunction

    // ============================================================
    // Job parts
    // ============================================================
    function void new_tuples(input int used_values);
      foreach (tuple_v0[index]) begin
        tuple_v0[index] = random_value();
        tuple_v1[index] = used_values > 1 ? random_value() : '0;
        tuple_v2[index] = used_values > 2 ? random_nonzero() : '0;
      end
    endfunction

    function void choose_table(input int size);
      int pool [256];
      int other;
      int swap;

      foreach (pool[index]) begin
        pool[index] = index;
      end
      for (int entry = 0; entry < size; entry++) begin
        other = $urandom_range(255, entry);
        swap = pool[entry];
        pool[entry] = pool[other];
        pool[other] = swap;
      end

      table_indices.delete();
      for (int entry = 0; entry < size; entry++) begin
        table_indices.push_back(pool[entry]);
      end
    endfunction

    function int pick_index();
      return table_indices[$urandom_range(table_indices.size() - 1, 0)];
    endfunction

    function void open_job(input int rows, input int size, input int used_values);
      z = random_qm31();
      alpha = random_qm31();
      new_tuples(used_values);
      choose_table(size);
      send(job_packet(31'(rows), 9'(size), random_word()));
    endfunction

    function void scripted_job(input int indices [$], input int rows);
      z = random_qm31();
      alpha = random_qm31();
      new_tuples(3);
      table_indices = indices;
      send(job_packet(31'(rows), 9'(indices.size()), random_word()));
      send_challenges(1'($urandom_range(1, 0)));
    endfunction

    function void send_challenges(input logic alpha_first);
      if (alpha_first) begin
        send(challenge_packet(KIND_CHAL_ALPHA, alpha));
        send(challenge_packet(KIND_CHAL_Z, z));
      end else begin
        send(challenge_packet(KIND_CHAL_Z, z));
        send(challenge_packet(KIND_CHAL_ALPHA, alpha));
      end
    endfunction

    // The last row shares its index with the first table entry, so that entry reads a count still in flight.
    function void send_rows(input int rows);
      for (int row = 0; row < rows; row++) begin
        if (row == rows - 1) begin
          send(row_packet(table_indices[0]));
        end else begin
          send(row_packet(pick_index()));
        end
      end
    endfunction

    function void send_table();
      foreach (table_indices[entry]) begin
        send(table_packet(table_indices[entry]));
      end
    endfunction

    // The first queued row waits start_cycles, so that the tiles have loaded both challenges, and every later row
    // one cycle, plus one more after every few rows. Rows then arrive at 2 + 1 / every cycles a row, just slower
    // than the engine takes them.
    function void throttle_rows(input int every, input int start_cycles);
      int rows;

      rows = 0;
      foreach (queue[index]) begin
        if (queue[index].packet[127:124] == KIND_ROW) begin
          queue[index].gap = 16'(rows == 0 ? start_cycles : (rows % every == 0 ? 2 : 1));
          rows++;
        end
      end
    endfunction

    // ============================================================
    // Whole jobs
    // ============================================================
    function void clean_job(input int rows, input int size, input flags_t pending);
      open_job(rows, size, $urandom_range(3, 1));
      send_challenges(1'($urandom_range(1, 0)));
      send_rows(rows);
      send_table();
      intend(pending, 1);
    endfunction

    // Faults are drawn at error_percent, from those whose outcome the interface states.
    function void random_job(input int max_rows, input int max_size, input int error_percent);
      flags_t flags;
      int zero_sum;
      int rows;
      int size;

      flags = '0;
      zero_sum = 1;
      rows = $urandom_range(max_rows, 1);
      size = $urandom_range(max_size, 1);

      // pending faults
      if (chance(error_percent)) begin
        send(stray_packet());
        flags |= E_STRAY;
      end
      if (chance(error_percent)) begin
        send(bad_job_packet());
        flags |= E_CONFIG;
      end

      // challenge packets
      open_job(rows, size, $urandom_range(3, 1));
      if (chance(error_percent)) begin
        send(challenge_packet(KIND_CHAL_Z, with_limb_p(random_qm31())));
        flags |= E_VALUE;
      end
      if (chance(error_percent)) begin
        send(any_challenge_packet());
      end
      send_challenges(1'($urandom_range(1, 0)));

      // row phase
      for (int row = 0; row < rows; row++) begin
        if (row > 0 && chance(error_percent)) begin
          case ($urandom_range(4, 0))
            0: begin
              send(bad_kind_packet());
              flags |= E_KIND;
            end
            1: begin
              send(table_packet(pick_index()));
              flags |= E_ORDER;
            end
            2: begin
              send(with_value_p(row_packet(pick_index()), $urandom_range(2, 0)));
              flags |= E_VALUE;
            end
            3: begin
              send(job_packet(31'($urandom_range(9, 0)), 9'($urandom_range(300, 0)), random_word()));
              send(row_packet(pick_index()));
              flags |= E_ORDER;
            end
            default: begin
              send(any_challenge_packet());
              send(row_packet(pick_index()));
              flags |= E_ORDER;
            end
          endcase
        end else if (row == rows - 1) begin
          send(row_packet(table_indices[0]));
        end else begin
          send(row_packet(pick_index()));
        end
      end

      // table phase
      foreach (table_indices[entry]) begin
        if (chance(error_percent)) begin
          case ($urandom_range(4, 0))
            0: begin
              send(bad_kind_packet());
              flags |= E_KIND;
              zero_sum = -1;
            end
            1: begin
              send(row_packet(pick_index()));
              flags |= E_EXTRA;
              zero_sum = -1;
            end
            2: begin
              send(with_value_p(table_packet(table_indices[entry]), $urandom_range(2, 0)));
              flags |= E_VALUE;
              zero_sum = -1;
            end
            3: begin
              send(any_challenge_packet());
              send(table_packet(table_indices[entry]));
              flags |= E_ORDER;
            end
            default: begin
              send(job_packet(31'($urandom_range(9, 1)), 9'($urandom_range(9, 1)), random_word()));
              send(table_packet(table_indices[entry]));
              flags |= E_ORDER;
            end
          endcase
        end else begin
          send(table_packet(table_indices[entry]));
        end
      end

      intend(flags, zero_sum);
    endfunction

    // ============================================================
    // Faulty values
    // ============================================================
    function void value_faults();

      // bad z limb, then reloaded
      open_job(8, 8, 3);
      send(challenge_packet(KIND_CHAL_Z, with_limb_p(z)));
      send_challenges(1'b0);
      send_rows(8);
      send_table();
      intend(E_VALUE, 1);

      // row values equal to p
      open_job(12, 6, 3);
      send_challenges(1'b1);
      send(with_value_p(row_packet(pick_index()), 0));
      send_rows(3);
      send(with_value_p(row_packet(pick_index()), 1));
      send_rows(3);
      send(with_value_p(row_packet(pick_index()), 2));
      send_rows(3);
      send_table();
      intend(E_VALUE, 1);

      // counted entry equal to p
      open_job(10, 6, 3);
      send_challenges(1'b0);
      send_rows(10);
      send(with_value_p(table_packet(table_indices[0]), $urandom_range(2, 0)));
      for (int entry = 1; entry < 6; entry++) begin
        send(table_packet(table_indices[entry]));
      end
      intend(E_VALUE, 0);

      // Alpha is dropped for a limb equal to p, so every row and entry is early.
      open_job(6, 3, 3);
      send(challenge_packet(KIND_CHAL_Z, z));
      send(challenge_packet(KIND_CHAL_ALPHA, with_limb_p(alpha)));
      send_rows(6);
      send_table();
      intend(E_VALUE | E_EARLY, 1);

      // A second alpha holding p leaves the first in force.
      open_job(7, 4, 3);
      send_challenges(1'b1);
      send(challenge_packet(KIND_CHAL_ALPHA, with_limb_p(random_qm31())));
      send_rows(7);
      send_table();
      intend(E_VALUE, 1);
    endfunction

    // ============================================================
    // Faulty kinds and order
    // ============================================================
    function void kind_faults();

      // bad kinds among rows
      open_job(9, 5, 2);
      send_challenges(1'b1);
      send(bad_kind_packet());
      send_rows(4);
      send(bad_kind_packet());
      send_rows(2);
      send(bad_kind_packet());
      send_table();
      intend(E_KIND, 1);

      // bad kinds among entries
      open_job(7, 6, 3);
      send_challenges(1'b0);
      send_rows(7);
      send(table_packet(table_indices[0]));
      send(bad_kind_packet());
      for (int entry = 1; entry < 4; entry++) begin
        send(table_packet(table_indices[entry]));
      end
      send(bad_kind_packet());
      intend(E_KIND, -1);

      // all rows dropped
      open_job(3, 4, 2);
      send_challenges(1'b1);
      send(bad_kind_packet());
      send(bad_kind_packet());
      send(bad_kind_packet());
      send_table();
      intend(E_KIND, 1);

      // every counted beat dropped
      open_job(2, 1, 1);
      send_challenges(1'b0);
      send(bad_kind_packet());
      send(bad_kind_packet());
      send(bad_kind_packet());
      intend(E_KIND, 1);
    endfunction

    function void early_faults();

      // only z loaded
      open_job(5, 2, 1);
      send(challenge_packet(KIND_CHAL_Z, z));
      send_rows(5);
      send_table();
      intend(E_EARLY, 1);

      // no challenges, p values
      open_job(3, 2, 3);
      send(with_value_p(row_packet(pick_index()), 1));
      send_rows(2);
      send(with_value_p(table_packet(table_indices[0]), 2));
      send(table_packet(table_indices[1]));
      intend(E_EARLY, 1);

      // A bad kind as the first counted beat closes the challenge window.
      open_job(3, 1, 2);
      send(bad_kind_packet());
      send_challenges(1'b1);
      send_rows(2);
      send(row_packet(pick_index()));
      intend(E_KIND | E_ORDER | E_EARLY | E_EXTRA, 1);
    endfunction

    function void order_faults();

      // extra rows, last included
      open_job(6, 5, 3);
      send_challenges(1'b1);
      send_rows(6);
      send(row_packet(pick_index()));
      send(with_value_p(row_packet(pick_index()), 0));
      send(table_packet(table_indices[0]));
      send(table_packet(table_indices[1]));
      send(row_packet(pick_index()));
      intend(E_EXTRA, -1);

      // table beats among rows
      open_job(6, 4, 3);
      send_challenges(1'b0);
      send_rows(2);
      send(table_packet(pick_index()));
      send(with_value_p(table_packet(pick_index()), 2));
      send_rows(2);
      send_table();
      intend(E_ORDER, 1);

      // JOB while open
      open_job(5, 3, 2);
      send_challenges(1'b1);
      send_rows(2);
      send(job_packet(31'd7, 9'd7, random_word()));
      send(job_packet('0, '0, random_word()));
      send_rows(3);
      send(table_packet(table_indices[0]));
      send(job_packet(31'd3, 9'd300, random_word()));
      send(table_packet(table_indices[1]));
      send(table_packet(table_indices[2]));
      intend(E_ORDER, 1);

      // late challenges
      open_job(6, 4, 3);
      send_challenges(1'b0);
      send_rows(1);
      send(challenge_packet(KIND_CHAL_Z, random_qm31()));
      send(challenge_packet(KIND_CHAL_ALPHA, with_limb_p(random_qm31())));
      send_rows(5);
      send(table_packet(table_indices[0]));
      send(challenge_packet(KIND_CHAL_ALPHA, random_qm31()));
      for (int entry = 1; entry < 4; entry++) begin
        send(table_packet(table_indices[entry]));
      end
      intend(E_ORDER, 1);
    endfunction

    // ============================================================
    // Zero denominators and dropped last beats
    // ============================================================
    function void zero_faults();
      int zero_index;

      // on counted rows
      open_job(12, 5, 3);
      zero_index = table_indices[1];
      z = zeroing_z(zero_index);
      send_challenges(1'b1);
      send(row_packet(zero_index));
      send_rows(4);
      send(row_packet(zero_index));
      send(row_packet(zero_index));
      send_rows(5);
      send_table();
      intend(E_ZERO, 1);

      // on an uncounted entry
      open_job(9, 5, 2);
      zero_index = table_indices[4];
      z = zeroing_z(zero_index);
      send_challenges(1'b0);
      for (int row = 0; row < 8; row++) begin
        send(row_packet(table_indices[$urandom_range(3, 1)]));
      end
      send(row_packet(table_indices[0]));
      send_table();
      intend(E_ZERO, 1);

      // Windows go to the tiles in turn, so the last rows of each tile's windows alternate between zero and
      // nonzero denominators.
      open_job(512, 6, 3);
      zero_index = table_indices[1];
      z = zeroing_z(zero_index);
      send_challenges(1'b0);
      for (int row = 0; row < 512; row++) begin
        if (row % 8 == 7 && (row / 64) % 2 == 0) begin
          send(row_packet(zero_index));
        end else begin
          send(row_packet(table_indices[$urandom_range(5, 2)]));
        end
      end
      send_table();
      intend(E_ZERO, 1);
    endfunction

    function void last_beat_faults();

      // last row, 256th entry
      open_job(9, 256, 3);
      send_challenges(1'b1);
      for (int row = 0; row < 8; row++) begin
        send(row_packet(table_indices[$urandom_range(254, 0)]));
      end
      send(with_value_p(row_packet(pick_index()), 1));
      for (int entry = 0; entry < 255; entry++) begin
        send(table_packet(table_indices[entry]));
      end
      send(with_value_p(table_packet(table_indices[255]), 0));
      intend(E_VALUE, 1);

      // last row of full window
      open_job(8, 8, 2);
      send_challenges(1'b0);
      send_rows(7);
      send(with_value_p(row_packet(pick_index()), 0));
      for (int entry = 0; entry < 7; entry++) begin
        send(table_packet(table_indices[entry]));
      end
      send(with_value_p(table_packet(table_indices[7]), 1));
      intend(E_VALUE, -1);
    endfunction

    // ============================================================
    // Faults while idle
    // ============================================================
    function void idle_faults();

      // stray beats
      send(row_packet($urandom_range(255, 0)));
      send(challenge_packet(KIND_CHAL_Z, with_limb_p(random_qm31())));
      send(bad_kind_packet());
      send(with_value_p(table_packet($urandom_range(255, 0)), 2));
      clean_job(4, 2, E_STRAY);
      clean_job(3, 3, '0);

      // bad JOB packets
      send(job_packet('0, 9'd5, random_word()));
      send(job_packet(31'd5, '0, random_word()));
      send(job_packet(31'd5, 9'd257, random_word()));
      send(job_packet(31'd1, 9'd511, random_word()));
      clean_job(6, 4, E_CONFIG);
      clean_job(3, 3, '0);

      // stray and bad JOB
      send(bad_kind_packet());
      send(job_packet('0, '0, random_word()));
      clean_job(2, 1, E_STRAY | E_CONFIG);
      clean_job(5, 5, '0);
    endfunction

    // ============================================================
    // Histogram cases
    // ============================================================
    function void histogram_runs();

      // index runs and pairs
      scripted_job('{40, 200, 9, 8, 255, 0, 1, 77, 41}, 400);
      repeat (300) begin
        send(row_packet(200));
      end
      repeat (32) begin
        send(row_packet(8));
        send(row_packet(9));
      end
      repeat (16) begin
        send(row_packet(255));
        send(row_packet(0));
      end
      repeat (2) begin
        send(row_packet(41));
        send(row_packet(40));
      end
      send_table();
      intend('0, 1);
    endfunction

    // Index 5 counted ten times, then a job that counts only index 4 and reads entry 5.
    function void histogram_neighbours();
      scripted_job('{5}, 10);
      repeat (10) begin
        send(row_packet(5));
      end
      send_table();
      intend('0, 1);

      scripted_job('{4, 5}, 1);
      send(row_packet(4));
      send_table();
      intend('0, 1);

      // the odd index second
      scripted_job('{4, 5}, 10);
      repeat (10) begin
        send(row_packet(4));
      end
      send_table();
      intend('0, 1);

      scripted_job('{5, 4}, 1);
      send(row_packet(5));
      send_table();
      intend('0, 1);
    endfunction

    function void histogram_pairs();
      int pair;

      z = random_qm31();
      alpha = random_qm31();
      new_tuples(3);
      table_indices.delete();
      for (int entry = 0; entry < 32; entry++) begin
        pair = 2 * $urandom_range(127, 0);
        table_indices.push_back(pair);
        table_indices.push_back(pair + 1);
      end
      send(job_packet(31'd128, 9'd64, random_word()));
      send_challenges(1'b0);
      for (int row = 0; row < 64; row++) begin
        pair = table_indices[2 * $urandom_range(31, 0)];
        if (chance(50)) begin
          send(row_packet(pair));
          send(row_packet(pair + 1));
        end else begin
          send(row_packet(pair + 1));
          send(row_packet(pair));
        end
      end
      send_table();
      intend('0, -1);

      // Both entries of a repeated index weigh the full count.
      scripted_job('{3, 3, 9}, 6);
      repeat (4) begin
        send(row_packet(3));
      end
      send(row_packet(9));
      send(row_packet(9));
      send_table();
      intend('0, 0);
    endfunction

    // ============================================================
    // Jobs back to back
    // ============================================================
    // Rows and entries whose v0 equals the low limb of z, differs from it in one bit or is one above or below it,
    // so that z(0) - v0 carries through a run of nearly every bit. A limb of z with a single zero bit would make one
    // of them p, so it is drawn again. The other limbs of z are nonzero, which keeps every denominator of the
    // one-value job nonzero.
    function void near_z_job(input int used_values);
      m31_t low;
      m31_t values [$];

      do begin
        low = m31_t'($urandom_range(P - 2, 1));
      end while ($countones(low) == 30);
      values.push_back(low);
      values.push_back(low - 31'd1);
      values.push_back(low + 31'd1);
      for (int position = 0; position < 31; position++) begin
        values.push_back(low ^ (31'd1 << position));
      end

      open_job(values.size(), values.size(), used_values);
      z.a.re = low;
      z.a.im = random_nonzero();
      z.b.re = random_nonzero();
      z.b.im = random_nonzero();
      foreach (values[entry]) begin
        tuple_v0[table_indices[entry]] = values[entry];
      end
      send_challenges(1'($urandom_range(1, 0)));
      foreach (table_indices[entry]) begin
        send(row_packet(table_indices[entry]));
      end
      send_table();
      intend('0, 1);
    endfunction

    function void job_sequence();
      int unit_index;
      int scaled_index;
      int scaled_row;
      m31_t root;

      // The clean job follows the faulty one directly, and its rows carry v2 right after its alpha.
      open_job(40, 16, 3);
      send_challenges(1'b0);
      send_rows(20);
      send(bad_kind_packet());
      send_rows(19);
      send_table();
      intend(E_KIND, 1);
      open_job(48, 20, 3);
      send_challenges(1'b0);
      send_rows(48);
      send_table();
      intend('0, 1);

      // repeated challenges
      open_job(17, 9, 3);
      send(challenge_packet(KIND_CHAL_Z, random_qm31()));
      send(challenge_packet(KIND_CHAL_ALPHA, random_qm31()));
      send_challenges(1'b1);
      send_rows(17);
      send_table();
      intend('0, 1);

      // Extreme values everywhere but one limb of z, which stays random so that no denominator is zero.
      open_job(64, 32, 3);
      foreach (tuple_v0[index]) begin
        tuple_v0[index] = extreme_value();
        tuple_v1[index] = extreme_value();
        tuple_v2[index] = extreme_value();
      end
      alpha.a.re = extreme_value();
      alpha.a.im = extreme_value();
      alpha.b.re = extreme_value();
      alpha.b.im = extreme_value();
      z.a.re = extreme_value();
      z.a.im = extreme_value();
      z.b.re = extreme_value();
      z.b.im = random_nonzero();
      send_challenges(1'b0);
      send_rows(64);
      send_table();
      intend('0, 1);

      // v0 at and next to the low limb of z
      near_z_job(1);
      near_z_job(3);

      // Each window holds one row of denominator r and seven of denominator 1. The norm of the window
      // product is r^4 = 1 / (2^28 - 1), so its exponentiation ends on a value whose 28 low bits are set.
      open_job(256, 2, 3);
      unit_index = table_indices[0];
      scaled_index = table_indices[1];
      root = m31_residue_root(m31_residue_root(m31_inverse(31'h0FFFFFFF)));
      tuple_v0[scaled_index] = m31_add(tuple_v0[unit_index], m31_sub(31'd1, root));
      tuple_v1[scaled_index] = tuple_v1[unit_index];
      tuple_v2[scaled_index] = tuple_v2[unit_index];
      z = qm31_sub(qm31_from_m31(31'd1),
                   denominator(QM31_ZERO, alpha, tuple_v0[unit_index], tuple_v1[unit_index], tuple_v2[unit_index]));
      send_challenges(1'b1);
      for (int window = 0; window < 32; window++) begin
        scaled_row = $urandom_range(7, 0);
        for (int row = 0; row < 8; row++) begin
          send(row_packet(row == scaled_row ? scaled_index : unit_index));
        end
      end
      send_table();
      intend('0, 1);

      // smallest jobs
      repeat (4) begin
        clean_job(1, 1, '0);
      end

      // mixed sizes and faults
      repeat (4) begin
        clean_job($urandom_range(64, 1), $urandom_range(64, 1), '0);
        random_job(64, 32, 10);
      end
      clean_job(9, 256, '0);
    endfunction

  endclass

endpackage
