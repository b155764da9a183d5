# Router on the whole database in a session of its own

A repair round whose held route leaves new markers hands them to the detailed router on the whole database. Each
round of that router runs in a session of its own (`flow/whole_route.py`), and the stage replays the wires that it
changed (`route_changed_nets` in `flow/eco_route.tcl`). This test runs that path on a small routed database and
requires each case to end as below; a case that ends otherwise fails the test.

| case | input | required outcome |
|---|---|---|
| control | 12 signal nets lose their wires and are routed again | exit 0, one round; the router's check of the result has the same markers as that of the start database |
| router-error | as control, with an iteration count that the router refuses | exit 1: the round's error, since the router's session failed without naming a pin |

```sh
bash tests/whole_route/run.sh [ROUTED_ODB]
```

Without an argument the script builds the installed flow's example design `gcd` on the same platform into a scratch
folder (`WORK`, else a new folder under /tmp), which takes a few minutes, and uses its `5_route.odb`. It ends with one
line, `whole route: N passed, N failed`, and exits non-zero if a case failed. CI does not run it.

Not covered: a round that stops in pin access (`DRT-1231`) and the retry that follows, since no small database was
found on which the router stops so.
