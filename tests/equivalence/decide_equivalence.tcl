# sequential equivalence of line_arbiter_decide with a golden copy of the arbiter sources, from the repository root:
#   GOLDEN=<golden folder> SCRATCH=<build folder> yosys -c tests/equivalence/decide_equivalence.tcl
# REVISED names the folder under test (rtl by default). ports and register outputs are matched by name,
# then equiv_struct and equiv_induct over two cycles. run_mask is compared only with run_valid high,
# because the command unit pushes it into the run queue only then.
yosys -import

set golden $::env(GOLDEN)
set revised [expr {[info exists ::env(REVISED)] ? $::env(REVISED) : "rtl"}]
set scratch $::env(SCRATCH)
file mkdir $scratch

set harness $scratch/decide_proof.sv
set file [open $harness w]
puts $file {module decide_proof
  import walhalla_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] live_valid,
  input  logic [1:0] live_tag [2],
  input  logic [255:0] live_data [2],
  output logic [1:0] live_take,
  input  logic [1:0] report_valid,
  input  logic [1:0] report_ok,
  input  logic [5:0] report_channel [2],
  input  logic [31:0] report_first [2],
  input  logic [7:0] report_count [2],
  output logic [1:0] report_take,
  input  logic [1:0] drained_valid,
  input  logic [255:0] drained_data [2],
  input  logic [1:0] notice_valid,
  input  logic [5:0] notice_channel [2],
  input  logic [31:0] notice_seq [2],
  input  logic [1:0] line_up,
  input  logic [31:0] channel_wait,
  input  logic link_credit,
  output logic state_read_enable,
  output logic [5:0] state_read_address,
  input  logic [63:0] state_read_data,
  output logic state_write_enable,
  output logic [5:0] state_write_address,
  output logic [63:0] state_write_data,
  output logic swept,
  output logic link_valid,
  output logic [255:0] link_data,
  output logic [1:0] verdict_valid,
  output logic [1:0] verdict_op,
  output logic [1:0] verdict_tag,
  output logic [7:0] verdict_address,
  output logic run_valid,
  output logic [5:0] run_channel,
  output logic [1:0] run_base,
  output logic [4:0] run_mask,
  output logic [4:0] run_line_b,
  output logic early_valid,
  output logic early_line,
  output logic [7:0] early_address,
  output logic [7:0] event_count
);

  logic [4:0] run_mask_any;

  line_arbiter_decide u_decide (.*, .run_mask(run_mask_any));

  assign run_mask = run_valid ? run_mask_any : 5'd0;

endmodule}
close $file

proc read_unit {folder name} {
  global harness
  read_slang -j 1 --top decide_proof -D SYNTHESIS rtl/walhalla_pkg.sv $folder/line_arbiter_fifo.sv \
    $folder/line_arbiter_decide.sv $harness
  hierarchy -check -top decide_proof
  yosys proc
  flatten
  memory_map
  opt_clean

  # only ports and register outputs are matched by name
  yosys select -set registers {t:$*dff*} {%co:+[Q]} {w:*} %i
  yosys rename -hide {w:*} {x:*} %d {@registers} %d
  yosys rename decide_proof $name
}

read_unit $golden gold
design -stash gold
read_unit $revised gate
design -copy-from gold -as gold gold

equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_struct
equiv_induct -seq 2
equiv_status -assert
