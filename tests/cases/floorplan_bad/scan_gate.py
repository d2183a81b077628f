# Bad input: the gate in front of scan_out[3] takes its second input from the
# chain's own data instead of scan_en, so the chain no longer reaches the
# port through an enable gate. check_floorplan --edit runs it on the loaded
# block and must find chain 3 unstitched.
gate = block.findInst("scan_out_gate_3")
data = gate.findITerm("A").getNet()
enable = gate.findITerm("B")
enable.disconnect()
enable.connect(data)
