# Bad input: 0.1 mm2 of buffers added to L2, as if the decision loop had grown
# without the column being widened. check_floorplan --edit runs it on the
# loaded block and must find L2 over the density limit.
dbu = block.getDbUnitsPerMicron()
master = block.getDataBase().findMaster("sky130_fd_sc_hd__buf_16")
west = block.findInst("u_bank2/u_macro").getBBox().xMax() + 5 * dbu
east = block.findInst("u_llr0/u_macro").getBBox().xMin() - 5 * dbu
x, y = west, block.getCoreArea().yMin() + 200 * dbu

for index in range(3640):
    if x + master.getWidth() > east:
        x, y = west, y + master.getHeight()
    buffer = odb.dbInst_create(block, master, f"density_bad_{index}")
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    x += master.getWidth()
