# Wire restore on bad inputs

The ECO stage gives the start wires back to the nets that the router on the whole database changed without need
(`flow/wire_restore.py` compares the wires, `restore_wires` in `flow/wire_restore.tcl` replays them and runs the
router's check). This test feeds that code bad inputs made from a small routed database and requires each case to
end as below; a case that ends otherwise fails the test.

| case | input | required outcome |
|---|---|---|
| control | the routed database against itself | exit 0, no net restored |
| swap | two nets' wires swapped, the second kept | the first gets its start wire, the router's check finds new markers (the two wires over each other), and it gets its routed wire back; exit 0 |
| swap-one-round | as swap, one check round allowed | exit 1: new markers left after 1 round |
| lost | one net's wire destroyed, the net not kept | exit 1: a net lost its wire outside the kept nets |
| stray | as swap, and the restore's first replay also swaps the wires of two nets that the restore does not name | exit 1: new markers name no restored net |

```sh
bash tests/wire_restore/bad_inputs.sh [ROUTED_ODB]
```

Without an argument the script builds the installed flow's example design `gcd` on the same platform into a scratch
folder (`WORK`, else a new folder under /tmp), which takes a few minutes, and uses its `5_route.odb`. The nets are
named by `RESTORED`, `KEPT`, `STRAY_A` and `STRAY_B`, with defaults for `gcd`. It ends with one line,
`wire restore bad inputs: N passed, N failed`, and exits non-zero if a case failed. CI does not run it.
