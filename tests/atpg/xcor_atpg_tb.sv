// Stuck-at pattern testbench

`timescale 1ns / 1ps

module xcor_atpg_tb;
  import xcor_atpg_map::*;

  localparam longint PROGRESS_CYCLES = 100000;

  // Selects of an instrumented netlist: the fault site to turn on (0 for none), and the state that the scan cells
  // take at their SI pins while direct_load is high
  int                     fault_id = 0;
  logic                   direct_load = 1'b0;
  logic [CELLS-1:0]       cell_state = '0;

  logic [INPUTS-1:0]      level = '0;
  logic [INPUTS-1:0]      pulse = '0;
  logic [INPUTS-1:0]      drive = '0;
  logic [OUTPUTS-1:0]     expect_value = '0;
  logic [OUTPUTS-1:0]     expect_mask = '0;
  wire  [OUTPUTS-1:0]     observed;
  logic [CELLS-1:0]       cell_value;
  logic [CELLS-1:0]       cell_mask;
  logic [SHIFT_WIDTH-1:0] scan_level;
  logic [SHIFT_WIDTH-1:0] scan_value;
  logic [SHIFT_WIDTH-1:0] scan_mask;

  xcor_atpg_harness harness (
    .drive(drive),
    .direct_load(direct_load),
    .cell_state(cell_state),
    .fault_id(fault_id),
    .observed(observed)
  );

  realtime period;
  realtime strobe;
  realtime rise;
  realtime fall;
  string   input_names [INPUTS];
  string   output_names [OUTPUTS];
  string   cell_names [CELLS];

  string  tag = "none";
  string  call_name = "none";
  string  step = "none";
  int     call_cycle = 0;
  longint tester_cycle = 0;
  longint compares = 0;
  longint mismatches = 0;
  int     printed = 0;
  int     report_limit = 20;
  longint hard_by_tag [string];
  longint unknown_by_tag [string];
  string  tag_order [$];

  // Count the mismatches of one compare against the current pattern
  // A differing bit is 1 where the value is known and wrong, and x where the netlist gave x or z.
  task automatic count_mismatches(longint hard, longint unknown);
    if (!hard_by_tag.exists(tag)) begin
      hard_by_tag[tag] = 0;
      unknown_by_tag[tag] = 0;
      tag_order.push_back(tag);
    end
    hard_by_tag[tag] += hard;
    unknown_by_tag[tag] += unknown;
    mismatches += hard + unknown;
  endtask

  task automatic print_mismatch(string place, string where, logic expected, logic got);
    printed++;
    $display("atpg: MISMATCH pattern %s, %s, %s, expected %b, got %b", tag, place, where, expected, got);
  endtask

  task automatic compare_outputs();
    logic [OUTPUTS-1:0] differ;
    differ = (observed ^ expect_value) & expect_mask;
    compares += $countones(expect_mask);
    if (differ === '0)
      return;
    for (int index = 0; index < OUTPUTS && printed < report_limit; index++)
      if (differ[index] !== 1'b0)
        print_mismatch({"pin ", output_names[index]},
                       $sformatf("%s cycle %0d, tester cycle %0d", step, call_cycle, tester_cycle),
                       expect_value[index], observed[index]);
    count_mismatches($countones(differ), $countbits(differ, 1'bx, 1'bz));
  endtask

  // One tester cycle: drive, strobe, then the clock pulse
  task automatic run_cycle();
    drive = level;
    #(strobe);
    compare_outputs();
    #(rise - strobe);
    drive = level | pulse;
    #(fall - rise);
    drive = level;
    #(period - fall);
    tester_cycle++;
    call_cycle++;
    if (tester_cycle % PROGRESS_CYCLES == 0)
      $display("atpg: %0d tester cycles, pattern %s", tester_cycle, tag);
  endtask

  // Compare every scan cell's captured value in place
  task automatic check_cells();
    logic [CELLS-1:0] held;
    logic [CELLS-1:0] differ;
    held = harness.read_cells();
    differ = (held ^ cell_value) & cell_mask;
    compares += $countones(cell_mask);
    if (differ === '0)
      return;
    for (int index = 0; index < CELLS && printed < report_limit; index++)
      if (differ[index] !== 1'b0)
        print_mismatch({"cell ", cell_names[index]}, $sformatf("captured value before tester cycle %0d", tester_cycle),
                       cell_value[index], held[index]);
    count_mismatches($countones(differ), $countbits(differ, 1'bx, 1'bz));
  endtask

  task automatic read_header(int file, string path);
    string word;
    string name;
    int index;
    int times [4];
    forever begin
      if ($fscanf(file, "%s", word) != 1)
        $fatal(1, "atpg: %s ends in its header", path);
      if (word == "begin")
        return;
      case (word)
        "timing": begin
          void'($fscanf(file, "%d %d %d %d", times[0], times[1], times[2], times[3]));
          period = times[0] / 1000.0;
          strobe = times[1] / 1000.0;
          rise = times[2] / 1000.0;
          fall = times[3] / 1000.0;
        end
        "input": begin
          void'($fscanf(file, "%d %s", index, name));
          input_names[index] = name;
        end
        "output": begin
          void'($fscanf(file, "%d %s", index, name));
          output_names[index] = name;
        end
        "cell": begin
          void'($fscanf(file, "%d %s", index, name));
          cell_names[index] = name;
        end
        default:
          $fatal(1, "atpg: %s has an unknown header word %s", path, word);
      endcase
    end
  endtask

  initial begin
    string path;
    string word;
    int file;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "atpg: no +vectors=FILE given");
    void'($value$plusargs("fault_id=%d", fault_id));
    void'($value$plusargs("report_limit=%d", report_limit));
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "atpg: cannot open %s", path);
    read_header(file, path);
    $display("atpg: playing %s, %0d inputs, %0d outputs, %0d scan cells, %0.2f ns cycle, fault %0d",
             path, INPUTS, OUTPUTS, CELLS, period, fault_id);

    forever begin
      if ($fscanf(file, "%s", word) != 1)
        $fatal(1, "atpg: %s ends before its finish line", path);
      if (word == "finish")
        break;
      case (word)
        "drive":
          void'($fscanf(file, "%h %h", level, pulse));
        "expect":
          void'($fscanf(file, "%h %h", expect_value, expect_mask));
        "shift": begin
          void'($fscanf(file, "%h %h %h", scan_level, scan_value, scan_mask));
          level[SHIFT_WIDTH-1:0] = scan_level;
          expect_value[SHIFT_WIDTH-1:0] = scan_value;
          expect_mask[SHIFT_WIDTH-1:0] = scan_mask;
          step = "shift";
          run_cycle();
        end
        "cycle": begin
          void'($fscanf(file, "%s", step));
          run_cycle();
        end
        "tag":
          void'($fscanf(file, "%s", tag));
        "call": begin
          void'($fscanf(file, "%s", call_name));
          call_cycle = 0;
        end
        "check": begin
          void'($fscanf(file, "%h %h", cell_value, cell_mask));
          check_cells();
        end

        // load every cell at its SI pin in one clock pulse, with the scan-out strobes masked
        "load": begin
          void'($fscanf(file, "%h", cell_state));
          step = "direct load";
          direct_load = 1'b1;
          run_cycle();
          direct_load = 1'b0;
        end
        default:
          $fatal(1, "atpg: %s has an unknown line %s", path, word);
      endcase
    end
    $fclose(file);

    foreach (tag_order[index])
      $display("atpg: mismatched %s hard %0d unknown %0d", tag_order[index], hard_by_tag[tag_order[index]],
               unknown_by_tag[tag_order[index]]);
    if (fault_id != 0) begin
      $display("atpg: fault %0d simulated, %0d mismatches in %0d tester cycles", fault_id, mismatches, tester_cycle);
      $finish;
    end
    if (mismatches != 0) begin
      $display("atpg: FAIL, %0d mismatches of %0d compares in %0d tester cycles", mismatches, compares, tester_cycle);
      $fatal(1, "atpg: FAIL");
    end
    $display("atpg: PASS, 0 mismatches of %0d compares in %0d tester cycles", compares, tester_cycle);
    $finish;
  end

endmodule
