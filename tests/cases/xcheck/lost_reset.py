# A bad input for the four-state reset check: a copy of the RTL in which
# the AXI4-Lite slave's write response has lost its reset branch, so bresp
# stays unknown until the first write.
# usage: lost_reset.py RTL_DIR OUT_DIR
import pathlib
import shutil
import sys

source, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(source, out)

slave = out / "top" / "spc_axi_slave.sv"
text = slave.read_text()
branch = """    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else if (answer_valid & busy & busy_write) begin
"""
if text.count(branch) != 1:
    sys.exit(f"{slave}: the reset branch of the write response is not found once")
slave.write_text(text.replace(branch, "    if (answer_valid & busy & busy_write) begin\n"))
print(f"{slave}: reset branch of s_axi_bvalid and s_axi_bresp removed")
