# Bad input: u_llr1 pushed 10 um east, so that its east pins face the core
# edge at 7.02 um, and a met3 blockage in the halo beside u_bank0's west pins.
# check_floorplan --edit runs it on the loaded block and must reject both.
dbu = block.getDbUnitsPerMicron()

llr1 = block.findInst("u_llr1/u_macro")
x, y = llr1.getLocation()
llr1.setPlacementStatus("PLACED")
llr1.setLocation(x + 10 * dbu, y)
llr1.setPlacementStatus("FIRM")

bank0 = block.findInst("u_bank0/u_macro").getBBox()
met3 = block.getDataBase().getTech().findLayer("met3")
odb.dbObstruction_create(block, met3, bank0.xMin() - 2 * dbu, bank0.yMin(), bank0.xMin(), bank0.yMax())
