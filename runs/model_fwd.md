# Forwarding table pipeline model: run record

## 1 Model

Sections 1 to 6 record the model of the earlier issue rule, under which an
access waited while its set was anywhere in flight and nothing was bypassed.
Section 7 records the current rule and its runs.

The model (`model/murphi/fwd.m`) follows the forwarding table's single access
pipeline one fabric cycle per firing of its `cycle` rule. Every access passes
through four stages:

- I, where one access is chosen by priority and issued,
- R, where the set address is registered and the set is read,
- D, where the read data is valid and the decision is made,
- W, where the decided ways are written back.

The issue priority is the oldest commit's lookup, then that frame's learn, then
a host access, an age step and a scrub step. The candidate is issued only if
no access to the same set is in R, D or W. Otherwise it stalls, and nothing of
lower priority issues in its place. There is no bypass. A group destination
floods and a group source is never learned, so neither issues an access.

Requests arrive from separate rules at any time: frame commits (source
address, destination address, source port) into a two-entry commit queue, one
host write or invalidate of a (set, way), one age step and one scrub step on a
set chosen by the rule. Alongside the table the model keeps a sequential
reference, to which each access is applied whole in its issue cycle. Its sizes
are given in the next table.

| Quantity | Model | Design |
|----------|-------|--------|
| Sets | 2 | 512 |
| Ways | 2 | 4 |
| Addresses | 3 learnable (1 and 2 in set 0, 3 in set 1), one group, one host-only (set 0) | 48-bit |
| Ports | 2 | 8 |
| Age | 0 to 3 | 0 to 3 |
| Start tables | empty; address 1 on port 0 aged 3 and address 2 on port 1; address 1 static on port 0 and address 2 on port 1 | empty after reset |

The model checks the properties listed in the next table.

| Check | Form |
|-------|------|
| Lookup | a lookup's result in D equals the reference's result at its issue |
| Table | every set with no access in R, D or W equals the reference |
| Duplicates | after every write, no address is valid in two ways of a set |
| Deadlock | from every reachable state, a state with every request retired and the pipeline empty is reachable (rumur `liveness`) |

## 2 Runs

Every run used rumur v2025.02.02-1, `--threads 3 --deadlock-detection stuck`,
and `cc -O2 -mcx16`, through `make model`. Times are the verifier's own,
including the liveness proof. The full mix of requesters in one run did not
fit, so the passing runs split them.

| Run | Requests | States | Rules fired | Time | Result |
|-----|----------|--------|-------------|------|--------|
| fwd_learn | 3 frames, any addresses | 284,690 | 551,858 | 16 s | no error |
| fwd_maint | 1 frame, host access, age step, scrub step | 558,228 | 1,379,884 | 27 s | no error |
| fwd_mix | 2 frames (source 1, 2 or group, destination 1 or group), host access, age step | 604,749 | 1,457,735 | 33 s | no error |
| fwd_nostall_move | no stall, start with address 1 on port 0, frames from address 1 | 1,933 | 2,675 | 0 s | lookup differs |
| fwd_nostall_victim | no stall, empty start, group destinations | 861 | 1,156 | 0 s | table differs |
| fwd_nostall_host | no stall, host access and age step | 1,190 | 1,339 | 0 s | table differs |
| fwd_nostall_scrub | no stall, age step and scrub step | 184 | 225 | 0 s | table differs |
| fwd_nostall | no stall, all requesters | 2,754,226 | 6,538,806 | 8 s | lookup differs |

Two larger runs were stopped before they finished: two frames of any addresses
with every requester after 90 s at 13.7 million states, and three frames with
every requester at the 300 s limit at 51.6 million states, both with their
queues still growing. The times depend on the load that other jobs put on the
machine. A whole `make model`, both models with every variant and their
compilation, took 8 min of wall time. Because the verifier is multithreaded,
the state counts of the counterexample runs vary from run to run, and the
traces below are from the recorded run.

Every cover point was reached in the passing runs. A cover point of a
requester that a run leaves out holds by construction in that run and says
nothing there.

| Cover point | Reached in |
|-------------|------------|
| access stalls behind the same set | all three |
| learn stalls behind a learn of its set | fwd_learn, fwd_mix |
| lookup stalls behind a learn of its set | fwd_learn, fwd_mix |
| age step stalls behind a host access | fwd_maint, fwd_mix |
| scrub step stalls behind an access of its set | fwd_maint |
| learn moves a station | all three |
| learn finds every way static | fwd_maint, fwd_mix |
| age step removes an entry | fwd_maint, fwd_mix |

## 3 Counterexamples without the stall (review R11)

With `STALL` false an access issues even while an older access to its set is
in flight, and each of the four runs below fails. In every case the younger
access reads the set in R before the older one writes it in W.

**Station move, then a lookup.** Address 1 sits on port 0. Frame 2 comes from
address 1 on port 1, and frame 3, right behind it, is sent to address 1. The
learn of frame 2 issues in cycle 4 and writes in cycle 7. The lookup of
frame 3 issues in cycle 5, reads the set in cycle 6 and finds port 0, while
the reference gives port 1.

```
Rule "cycle" fired.   st_r.kind:LEARN  st_r.port:1      (cycle 4)
Rule "cycle" fired.   st_r.kind:LOOKUP                  (cycle 5)
Rule "cycle" fired.   table[0][0].port:1                (cycle 7)
  order: lookup result differs from issue order
```

**Two new addresses in one set.** Addresses 1 and 2 are learned in cycles 4
and 6 into an empty set 0. The second learn reads the set in cycle 7, before
the first writes it, takes the same invalid way 0 and overwrites address 1 in
cycle 9.

**Host write and age step.** The host writes way 0 of set 0 in cycle 1 and an
age step of set 0 issues in cycle 2. The age step reads the set in cycle 3,
the host's entry lands in cycle 4, and the age step writes the whole set back
in cycle 5 with the old way 0, so the host's entry is lost.

**Age step and scrub step.** An age step of set 0 issues in cycle 1 and a
scrub step in cycle 2. The scrub step reads the set in cycle 3, the age step
writes age 2 in cycle 4, and the scrub step writes age 1 back in cycle 5.

With the stall each of these accesses waits until the older access has left
W, and the passing runs show that this restores issue order in every case.
The cases are in `tests/cases/model_fwd_move.txt`,
`tests/cases/model_fwd_victim.txt`, `tests/cases/model_fwd_host.txt` and
`tests/cases/model_fwd_scrub.txt`.

Two learns of one new address into an empty set did not give a duplicate
even without the stall, because both learns read the same invalid ways and
choose the same way. A duplicate needs a third access to change the set
between their reads, and the shorter loss of an entry (the victim case
above) is found first. The duplicate check is therefore exercised only by the
passing runs, in which it never fires.

## 4 What the model leaves out

- Sizes are those of the table in section 1, and the passing runs split the
  requesters as in section 2. No run combines three frames with the host,
  age and scrub requesters.
- ECC is not modelled. A scrub step rewrites the set unchanged, and a
  double-bit error that invalidates an entry is not modelled.
- Host reads and flushes, the learning enable, the port enable and the
  flooding mask are not modelled. A lookup result is a port or flood.
- Requests arrive at any time. The age timer, the scrub pacing and the
  commit rate are not modelled.
- The R stage reads the set before a W stage write of the same cycle lands.
  With the stall the two never address one set, so the choice matters only
  for the counterexamples.
- Deadlock freedom is checked as reachability of the idle state from every
  state. The time that a low-priority request can wait is not bounded by the
  model.

## 5 For the specification

The forwarding table is reached through one pipeline of four stages (I, R,
D, W). Stage I issues at most one access per cycle, chosen in this order: the
lookup of the oldest committed frame, the learn of that frame, a host access,
an age step, a scrub step. An access is issued only when no access to its set
is in R, D or W, and while it waits nothing else is issued. No stage forwards
data to another, so two accesses to one set issue at least four cycles apart.

A frame whose destination address has the group bit set is flooded without a
lookup access, and a frame whose source address has the group bit set is not
learned. Each still spends one cycle in stage I, in which nothing is issued.

A learn that hits an entry on the same port writes age 0. A hit on another
port writes the new port and age 0, unless the entry is static, which is left
unchanged. A miss takes the lowest invalid way, else the dynamic way with the
highest age (the lowest such way on a tie), and writes the entry with age 0.
When every way is static, nothing is learned. A learn writes only its own way,
and a host write or invalidate writes only its (set, way), though it still
passes through the pipeline so that it is ordered with every other access. An
age step and a scrub step write the whole set. The age step adds one to the
age of every valid dynamic entry and invalidates an entry whose age is
already 3.

With these rules every lookup returns the result that it would have if each
access were applied whole in issue order, two learns of one address create
one entry, and a host write, age step or scrub step in flight on the same set
never undoes another. Without the stall a lookup behind a station move sees
the old port, two new addresses learned into one set overwrite each other,
and an age step or scrub step writes back a set that an older access has
changed.

## 6 Five stages (commit c28a884)

The table's decode was split over two stages to shorten its critical path
(`runs/ingress_ooc.md`, section 5), so the pipeline is now I, R, D, C, W. The
model got the same fifth stage. D passes the read set on, C decides as D did
before, and an access waits while its set is in R, D, C or W. Nothing else
changed, and no bypass was added. The set compares that the RTL now makes a
cycle ahead are not modelled, because they give the same stall in every
cycle, which the ingress smoke bench checks against the stages in every cycle
with a candidate.

The runs of `make model` on the five-stage model are listed in the next
table. They used the same versions and options as section 2, and the whole
`make model`, ring models included, took 9 minutes of wall time beside other
jobs.

| Run | States | Rules fired | Time | Result |
|-----|--------|-------------|------|--------|
| fwd_learn | 416,481 | 802,113 | 22 s | no error |
| fwd_maint | 859,798 | 2,058,768 | 42 s | no error |
| fwd_mix | 879,037 | 2,060,473 | 45 s | no error |
| fwd_nostall_move | 1,049 | 1,409 | 0 s | lookup differs |
| fwd_nostall_victim | 793 | 1,080 | 0 s | table differs |
| fwd_nostall_host | 1,532 | 1,668 | 0 s | table differs |
| fwd_nostall_scrub | 358 | 396 | 0 s | table differs |
| fwd_nostall | 12,725,974 | 30,931,615 | 43 s | lookup differs |

Every cover point of section 2 was reached again in the same runs. The
passing runs hold about 1.5 times the states of the four-stage model. The
four counterexamples are those of section 3 with the write one cycle later,
and the cases in `tests/cases` give the five-stage cycles (a stalled access
issues in the cycle after the older one has left W, five cycles after it).
The ring models were run in the same `make model` and passed as before.

## 7 Stall in R and D, bypass and maintenance wait (current rule)

At full load, with the stations of four ports in one set, a commit cost about
10 cycles under the rule of section 6, against the 7.875 cycles per commit of
64-byte frames on eight ports, and host, age and scrub accesses never issued
while commits were waiting. The design now stalls an access only while an
access to its set is in R or D. An access in R whose set is in W takes W's
write code instead of the RAM's word, and one whose set left W in the last
cycle takes a registered copy of that code, because the block RAM may return
the old word for a read on the edge of the write. A host, age or scrub
candidate that has waited 32 cycles goes ahead of the next lookup, never
ahead of a pending learn.

The model follows the design as listed in the next table.

| Point | Model |
|-------|-------|
| Read | the RAM's word is taken at issue, before the write of the same cycle lands |
| Bypass from W | in R, from the access in W of that cycle, whether it writes or not |
| Bypass of the write that left W | taken at issue from the access then in W, which gives D the same data as the design's registered copy in R |
| Stall | while an access to the set is in R or D |
| Maintenance priority | after `WAIT` = 2 cycles of wait (32 in the design), learn first |
| Wait bound | asserted: a host, age or scrub request is issued at the latest when it has waited `WAIT` + 5 cycles |
| Table check | every set with no access in R, D, C or W equals the reference |

The runs are listed in the next table. They used rumur v2025.02.02-1 with the
options of section 2, through `make model-fwd` and `make model-fwd-bugs`, which
took 5 min 6 s of wall time together. The passing runs hold about twice the
states of section 6, because the read data now travels from issue and the
wait count is part of the state.

| Run | States | Rules fired | Time | Result |
|-----|--------|-------------|------|--------|
| fwd_learn | 456,295 | 877,255 | 19 s | no error |
| fwd_maint | 1,653,455 | 3,533,159 | 67 s | no error |
| fwd_mix | 1,609,994 | 3,472,092 | 59 s | no error |
| fwd_nostall_move | 2,728 | 3,788 | 0 s | lookup differs |
| fwd_nostall_victim | 1,483 | 1,931 | 0 s | table differs |
| fwd_nostall_host | 1,765 | 1,974 | 0 s | table differs |
| fwd_nostall_scrub | 326 | 402 | 0 s | table differs |
| fwd_nostall | 26,450,108 | 64,333,363 | 65 s | lookup differs |
| fwd_nobypass_w | 203 | 299 | 0 s | lookup differs |
| fwd_nobypass_left | 2,193 | 3,446 | 0 s | lookup differs |
| fwd_nourgent | 4,929,385 | 9,376,849 | 23 s | wait bound |

Every cover point of section 2 was reached again, and the three new ones were
reached in each passing run that has the requesters they need.

| Cover point | Reached in |
|-------------|------------|
| access reads a set as it leaves W | all three |
| access reads a set in C, taken from W in R | all three |
| maintenance access goes ahead of a lookup | fwd_maint, fwd_mix |

The four counterexamples of section 3 still fail without the stall. With the
stall, the stalled access issues while the earlier one is in C and takes its
set from W in R, and the cases in `tests/cases` give these cycles. The three
new variants fail as follows, in the traces of the recorded run.

**No bypass from W.** Address 1 sits on port 0, and two frames come from
address 1 and are sent to it, the first from port 1. The learn of the first
frame moves the entry to port 1 and issues in cycle 4. The lookup of the
second issues in cycle 7, while the learn is in C, and in R it keeps the RAM's
word with port 0 (the pattern of `tests/cases/model_fwd_move.txt`).

**No bypass of the write that left W.** Address 1 sits on port 0. The learn
of frame 2 (address 1 to port 1) issues in cycle 4 and is in W in cycle 8.
Frame 3, committed late and sent to address 1, issues its lookup in cycle 8.
Its RAM read meets the write and returns port 0
(`tests/cases/model_fwd_left.txt`).

```
Rule "cycle" fired.   st_w.kind:LEARN                            (cycle 7)
Rule "commit", sa: 1, da: 1, src: 0 fired.
Rule "cycle" fired.   table[0][0].port:1  st_r.kind:LOOKUP       (cycle 8)
  order: lookup result differs from issue order
```

**No maintenance priority.** A scrub step of set 0 waits behind two commits
from address 1 to address 1, whose lookups and learns issue three cycles
apart, and has waited 7 cycles in cycle 8 (`tests/cases/model_fwd_wait.txt`).

The bound of `WAIT` + 5 is tight. With the assertion set to `WAIT` + 4, two
frames and a scrub step give a counterexample (223,142 states, run by hand
outside `make`).

What the model leaves out is as in section 4, except that the wait of a host,
age or scrub request is now bounded and checked. The commit rate of
section 4.3 of the specification (6 cycles per commit for any addresses, 6.6
at full load) is derived there by count and is not checked by the model.
