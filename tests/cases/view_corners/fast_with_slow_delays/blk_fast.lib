/* Test case for scripts/check_view_corners.py, written by hand: the fast
   view of a block holds the slow corner's clock-to-output and clock tree
   delays, as a view written with several corners loaded does. The check
   must fail on it. */
library (blk_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  lu_table_template (template_1) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1.0, 10.0");
  }
  cell (blk) {
    pin (clk) {
      direction : input;
      clock : true;
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("250.0");
        }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (template_1) {
          values ("300.0,310.0");
        }
        cell_fall (template_1) {
          values ("320.0,330.0");
        }
      }
    }
  }
}
