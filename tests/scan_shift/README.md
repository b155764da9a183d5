# Scan shift

The routed netlist is simulated in shift mode, with `test_mode` and `scan_enable` high, both resets released and
`clk` and `pclk` running together. A random bit enters every `scan_in` on each edge, and `scan_out[i]` must return the
bit that entered `scan_in[i]` exactly one chain length earlier, inverted when the chain has an odd number of inverting
stages. Each scan register counts as one, since the ASAP7 scan flops have only QN.

The lengths and inversions come from `trace_chains.py`, which reads the Verilog netlist and follows each chain from
`scan_in[i]` through buffers, inverters and SI pins to `scan_out[i]`. A chain that forks, loops, ends elsewhere or mixes
clock domains fails the check before simulation, and so does a scan register left off every chain.

```sh
sh scripts/scan_shift.sh
```

The script reads `build/flow/final.v`, and `NETLIST=...` names another gate netlist with stitched chains. It prints
one line per chain and ends with `SCAN-SHIFT PASS` or `SCAN-SHIFT FAIL`, and its exit status is non-zero on failure.

## Bad inputs

Two edits of a good netlist show that the check fails. The first moves the scan enable of `pready_reg` to `fd_valid`,
which the testbench holds low. The register then captures its functional input and chain 0 fails in simulation. The
second moves the scan input of the same register, and the trace fails because chain 0 no longer reaches `scan_out[0]`.

```sh
sed '/ pready_reg (/,/;/s/\.SE([^)]*)/.SE(fd_valid)/' build/flow/final.v > build/scan_shift/bad_enable.v
NETLIST=build/scan_shift/bad_enable.v sh scripts/scan_shift.sh
sed '/ pready_reg (/,/;/s/\.SI([^)]*)/.SI(fd_valid)/' build/flow/final.v > build/scan_shift/bad_input.v
NETLIST=build/scan_shift/bad_input.v sh scripts/scan_shift.sh
```
