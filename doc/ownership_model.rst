Ownership model
---------------

Every tile is free, owned by its tensor core, draining or loading, and the scoreboard
moves it between these states on acquires, releases, collector commands and
completions. This protocol is checked in Murphi before the scoreboard RTL is written.
``model/arf_messages.m`` models it as messages between the tensor cores, the command
port, the scoreboard, the collector and the partitions. ``model/arf_pipeline.m``
models the scoreboard and sequencer pipeline cycle by cycle, with the register stages
and port timing of the Cleburne-ARF interface (Acquire and release, Collector,
Scoreboard timing). Both run under rumur, and ``make model`` checks them.

Message model
^^^^^^^^^^^^^

The message model has two partitions with two tiles each. Each tensor core acquires,
releases and accesses its own tiles, and a command port issues drains and loads. A
message is taken one at a time, in any order that the channels allow, and a message
that its receiver does not expect in its current state fails an assertion.

.. list-table:: Messages
   :header-rows: 1

   * - Message
     - Path
     - Meaning
   * - ``ACQUIRE``, ``ACQUIRE_OUT_OF_RANGE``
     - core to scoreboard
     - the core raises its acquire level (``tcN_acq_valid``)
   * - ``LOWER``
     - core to scoreboard
     - the core lowers an out-of-range acquire without a grant
   * - ``RELEASE``, ``RELEASE_OUT_OF_RANGE``
     - core to scoreboard
     - one-cycle release (``tcN_rel_valid``)
   * - ``GRANT``
     - scoreboard to partition and core
     - sets the partition's owned bit and then reaches the core
   * - ``FREED``
     - scoreboard to partition
     - clears the partition's owned bit after a release
   * - ``COLLECTOR_READ``, ``COLLECTOR_WRITE``
     - sequencer to partition
     - one half-row request of a drain or load

Messages towards the scoreboard share one ordered channel, and so do messages towards
the partitions, because every partition sits the same number of register stages from
the scoreboard and from the sequencers. A tensor access is not a message. The
partition honours it exactly when its owned bit is set, and the properties below are
written over that bit. The scoreboard takes a command only for a free tile and only
when its sequencer has room, and it grants a waiting acquire only when the command
register does not take the same tile at that moment. A drain or load frees its tile
when its last request is issued. The drain and load queues hold two tiles each.
A core reset clears the scoreboard, the queues, the owned bits, the core state and
every message in flight.

The cores also break the rules that the Cleburne-ARF interface lists as ignored and
flagged. They release tiles they do not hold, including tiles that are draining or
loading, acquire and release an out-of-range index and lower such an acquire, and the
command port issues out-of-range drains and loads. An out-of-range load keeps a place
in the load queue, which stands for taking and discarding its four words.

The full size with rule breaks and core resets did not finish in 25 minutes (about
148 million states explored and the queue still growing), so a start state picks one
of three cuts.

.. list-table:: Message model cuts
   :header-rows: 1

   * - Cut
     - Tiles in use
     - Rule breaks
     - Core reset
     - States
   * - ``ONE_TILE_EACH``
     - one tile in each partition
     - yes
     - yes
     - 2,358,458
   * - ``ONE_PARTITION``
     - both tiles of one partition
     - yes
     - yes
     - 725,460
   * - ``RULES_KEPT``
     - both tiles of both partitions
     - no
     - no
     - 2,747,600

Each cut with core reset is explored once with reset and once without, because a
reset would otherwise satisfy every liveness property. The model leaves out the
following. A tile moves as two half-row requests instead of eight. At most one
message is in flight towards the scoreboard and two towards the partitions, and a full
channel holds its sender back. Data is not stored, because the order of ``GRANT``,
``FREED`` and the collector requests at the partition decides what a read or a drain
returns. Word transfers on the VRF channels and the APB side are not modelled. Error
flags are not stored, and the release flag is checked in the step that handles the
release.

Pipeline model
^^^^^^^^^^^^^^

The pipeline model is one partition with two tiles, advanced one ``clk`` cycle per
rule. In every cycle the inputs are chosen freely within the port rules: the core
raises an acquire (or holds the one it has), releases any tile or none, the command
port offers a drain or load of any tile while ``vrf_cmd_ready`` is high, and each
sequencer may stall. The core holds its acquire level through the cycle of its grant
and is free to raise a new one from the next cycle. A tensor access changes no
ownership state, so instead of choosing one access per cycle the model checks, in
every cycle, a read and a write of every tile in the access stage.

.. list-table:: Registers of the pipeline model
   :header-rows: 1

   * - Model variable
     - Register in the design
     - Holds in cycle *n*
   * - ``acquire_seen``, ``release_seen``
     - partition sideband input registers (``sb_acq_*``, ``sb_rel_*``)
     - ``tcN_acq_*``, ``tcN_rel_*`` of cycle *n-1*
   * - ``state``
     - scoreboard tile state
     - decided in cycle *n-1*
   * - ``grant_out``
     - scoreboard grant register (``sb_acq_grant``)
     - acquire taken in cycle *n-1*
   * - ``grant_port``
     - partition grant register (``tcN_acq_grant``)
     - ``grant_out`` of cycle *n-1*
   * - ``owned_out``
     - scoreboard owned output (``sb_owned``)
     - ``state`` of cycle *n-1* is owned
   * - ``owned_port``
     - partition owned register
     - ``owned_out`` of cycle *n-1*
   * - ``ignore``
     - held-acquire ignore counter
     - three after a take, counting down
   * - ``command``
     - command register, ``vrf_cmd_ready`` is its empty flag
     - the accepted command until it is taken
   * - ``current``, ``next``
     - sequencer slots, one per path
     - tile in progress with its requests left, and the next tile
   * - ``issue``
     - request register at the west end
     - request issued in cycle *n*
   * - ``spine``
     - spine register at the partition column
     - ``issue`` of cycle *n-1*
   * - ``input``
     - partition collector input register
     - ``spine`` of cycle *n-1*, acting on the array in cycle *n*

An access presented at the port in cycle *t* is in the access stage in cycle *t+1*,
where ``owned_port`` holds the scoreboard state of cycle *t-1*. This is the honour rule
of the Cleburne-ARF interface (Ownership window), and it gives the window *G* <= *t* <=
*R+2*. In each cycle the scoreboard applies the release seen in ``release_seen`` and
the completions (a last request in ``issue``), then takes the command, then takes the
acquire if its tile is free, the command does not take it and ``ignore`` is zero. An
acquire raised in cycle *a* is granted in cycle *a+3*. A drain accepted in cycle *c* by
an idle collector issues its two requests in *c+2* and *c+3* and frees its tile in
*c+4*, which matches the interface's *c+2* to *c+9* and *c+10* for eight requests.

Each sequencer issues two requests per tile, the first and the last, instead of eight.
Two are the fewest at which the first and the last request differ and a stall can fall
between them. The load path is modelled like the drain path, with a free stall in
place of its words and the transposer. Its first write can therefore issue in the
cycle after the take, which is earlier than the design allows, so the model covers
the design's timing. Out-of-range indices, core reset and the error flags are left to
the message model. A second partition adds no pipeline path, because the partitions
share only the command register and the sequencers and every path to a partition has
the same length, so it is left out.

With eight requests per tile the model was also run once by hand. The safety
properties held over 5,932,428 states (489 s, every cover reached), but the liveness
proof had not finished when the run was stopped after 15 minutes, so ``make model``
runs the cut.

Properties
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Checked as
   * - a core that holds a grant owns the tile in the scoreboard and in the partition
     - messages
     - invariant ``a held tile is owned``
   * - a queued drain or load keeps its tile draining or loading
     - messages
     - invariants ``a queued drain holds its tile``, ``a queued load holds its tile``
   * - no collector request reaches a partition while its owned bit allows access
     - messages
     - invariant and assertions ``collector reads a tile the core owns``,
       ``collector writes a tile the core owns``
   * - a tensor access is never allowed part way through a drain or load, so a drain
       returns the last write and a read after a load returns the loaded data
     - messages
     - invariant ``an access the partition allows never falls inside a drain or load``
   * - the requests of one tile arrive in order and one command at a time
     - messages
     - assertions in ``check_order``
   * - a grant goes only to a core waiting for that tile, and a completion only to a
       draining or loading tile
     - both
     - assertions
   * - every rule break is ignored and flagged
     - messages
     - assertion ``release of a tile the core does not hold is not flagged``
   * - no honoured tensor access while a request for the tile is in the spine or input
       register, or between the first and the last request of a command
     - pipeline
     - assertion ``tensor access while a collector request to the tile is in flight``
   * - no collector read of a half-row in the cycle in which an honoured write to it is
       in the access stage
     - pipeline
     - assertion ``collector reads a half-row before the last tensor write lands``
   * - a read in a new ownership after a load sees every half-row of the load
     - pipeline
     - assertion ``tensor read after a load misses the loaded data``
   * - a held acquire is granted once, no sooner than three cycles after it is raised
     - pipeline
     - assertions ``grant with no acquire held``, ``second grant for one held acquire``
   * - every acquire is granted, every command is taken, the collector finishes
     - both
     - liveness, from every state one is reachable in which it holds

Liveness in rumur means that a state where the property holds can be reached from every
state, so a command stream that keeps winning a tile from a waiting acquire is allowed,
as the command priority intends. Cover properties make sure that the cases that matter
are reached: an acquire waiting on a drain, a command waiting on an owned tile, a
release during a drain, two tiles in one sequencer, a stall between two requests, a
held acquire ignored while its tile is free and a read checked after a load. The
verifier fails if a cover is never reached.

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - messages
     - 5,831,518
     - 24,322,595
     - 137 s
     - no error, every cover reached
   * - pipeline
     - 484,002
     - 7,876,818
     - 172 s
     - no error, every cover reached

The pipeline model spends about 30 s on the state space and the rest on the liveness
proof.

Decisions
^^^^^^^^^

Where the interface left a choice, the models take the following reading. The RTL and
the testbench must take the same.

#. A release is judged by the scoreboard state in the cycle in which the scoreboard sees
   it, which is cycle *R+1*. A release of an owned tile frees it from *R+2*.
#. The three ignored cycles of a held acquire are scoreboard cycles *s+1* to *s+3* after
   the take in cycle *s*. At the port these are the cycles up to and including the
   grant. A level that is still high in the cycle after the grant is a new acquire.
#. A drain or load taken in cycle *d* by an idle sequencer issues its first request in
   *d+1*, straight from the command register into the request register, because the
   interface puts the first request of an uncontended drain in *c+2*.
#. A drain or load completes in the cycle in which its last request is in the request
   register, and the tile is free from the next cycle.
#. A sequencer has room for one more tile while its next slot is empty.
#. A tile freed by a release or a completion cannot be taken in the cycle in which it
   is freed. The command register and a waiting acquire both see it free in the next
   cycle, and the command wins.
#. A collector request counts as in flight from the spine register through the
   partition input register, and so does the gap between two requests of one command.
   The request register at the west end does not count, because the last access
   honoured after a release (presented in *R+2*) is in the access stage in *R+3*, the
   same cycle in which a drain taken in *R+2* has its first request in the request
   register. That request reaches the array in *R+5*, so one idle cycle separates the
   two. The same margin separates the last collector request (at the array in *f+2*)
   from the first honoured access after the grant (access stage in *f+4*).

Findings
^^^^^^^^

Two cases give an outcome that the Cleburne-ARF interface states differently or not at
all. Each is a test case for the testbench. Both use partition 0, local tile 0, a free
tile and an idle collector, with *a* the cycle in which the acquire is raised.

Release before the grant. A release of the tile named by the core's own waiting acquire,
presented in cycle *a+1* or *a+2*, reaches the scoreboard after the acquire has taken
the tile. It frees the tile without the release error flag, and the grant still comes in
*a+3*. The core then believes it owns a free tile, and its later accesses are dropped.
The interface calls a release of a tile the core does not own a rule break that is
ignored and flagged, but the ownership window starts only at the grant. The message
model reached this case as a violation of ``a held tile is owned`` and now records it
as an expected outcome. The cycles below come from the pipeline model.

.. list-table:: Release before the grant
   :header-rows: 1

   * - Cycle
     - Inputs
     - Expected
   * - *a*
     - ``tc0_acq_valid`` = 1, ``tc0_acq_tile`` = 0
     -
   * - *a+1*
     - acquire held, ``tc0_rel_valid`` = 1, ``tc0_rel_tile`` = 0
     - no release error flag, now or later
   * - *a+2*
     - acquire held
     -
   * - *a+3*
     - acquire held, write of row 0 (data *X*)
     - ``tc0_acq_grant`` = 1, the write is honoured
   * - *a+4*
     - acquire low, read of row 0
     - zero in *a+6*, tensor access error flag of partition 0 set
   * - *a+5*
     -
     - ``tc0_acq_grant`` = 0, no second grant
   * - later
     - drain of tile 0
     - taken without waiting, returns *X*, tile 0 reads free in ``TILE_STATE_LO``

With the release in *a+2* instead, the accesses in *a+3* and *a+4* are honoured and one
in *a+5* is dropped.

The same case breaks the reasoning of the Hazard scoreboard section, which stores no
acquire because a release cannot free the tile before the core has seen the grant.
Here the level held in *a+2* reaches the scoreboard in *a+3* and finds the tile free.
Only the three-cycle ignore of the Cleburne-ARF interface (Acquire and release) keeps
it from a second grant. With the ignore removed, the pipeline model reports ``second
grant for one held acquire`` with a second grant in *a+5*. The models keep the ignore,
and the scoreboard RTL needs it.

Level held after the grant. The interface says that an acquire held after its grant, up
to three cycles, is ignored and not granted again, and also that the core may present
a new request from the cycle after the grant. The scoreboard ignores only the cycles up
to the grant (decision 2), so a level that stays high after the grant is a new acquire
and is granted again once the tile is free. A copy of the pipeline model in which the
core may keep its level up after the grant gives the sequence below.

.. list-table:: Level held after the grant
   :header-rows: 1

   * - Cycle
     - Inputs
     - Expected
   * - *a*
     - ``tc0_acq_valid`` = 1, ``tc0_acq_tile`` = 0
     -
   * - *a+3*
     - acquire held, ``tc0_rel_valid`` = 1, ``tc0_rel_tile`` = 0
     - ``tc0_acq_grant`` = 1
   * - *a+4* to *a+7*
     - ``tc0_acq_valid`` = 1, ``tc0_acq_tile`` = 0
     - ``tc0_acq_grant`` = 1 in *a+7*, tile 0 owned again

The interface text on held acquires must be brought in line with one of the two
readings, and the RTL and this test with it. The models follow decision 2.

The two one-cycle margins of decision 7 are worth a directed test each. In the first, a
drain of tile 0 waits in the command register while the core owns the tile, the core
releases in cycle *R* and writes row 0 in *R+2*. The drain is taken in *R+2* and must
return the data of that write. In the second, the core's acquire waits while tile 0 is
loading, is granted three cycles after the load's last write is issued, and reads row 0
in the grant cycle. The read must return the loaded data.

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Each property was seen to fail once on a broken copy of a model, made in the build
folder and run as the models are.

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Reported
   * - messages
     - a release of a tile whose grant is in flight is not recorded as such
     - ``a held tile is owned`` (the release before the grant)
   * - messages
     - a release frees a tile in any state but free
     - ``release of a tile the core does not hold is not flagged``
   * - messages
     - a command is taken whatever the tile state
     - ``a queued drain holds its tile``
   * - messages
     - a drain frees its tile at its first request
     - ``a queued drain holds its tile``
   * - messages
     - a load frees its tile at its first request
     - ``a queued load holds its tile``
   * - messages
     - a grant overtakes collector requests on the way to the partition
     - ``an access the partition allows never meets a collector request``
   * - messages
     - the same, with that invariant removed
     - ``an access the partition allows never falls inside a drain or load``
   * - messages
     - the scoreboard keeps a granted acquire
     - ``second acquire outstanding``
   * - messages
     - the scoreboard drops a waiting acquire when a command takes its tile (cut
       ``ONE_PARTITION`` only)
     - liveness ``every acquire is granted``
   * - pipeline
     - two ignored cycles instead of three, or none
     - ``second grant for one held acquire``
   * - pipeline
     - one more register on the owned path to the partition
     - ``tensor access while a collector request to the tile is in flight``
   * - pipeline
     - the same, with the drain request skipping the spine register and the in-flight
       check removed
     - ``collector reads a half-row before the last tensor write lands``
   * - pipeline
     - a drain frees its tile at its first request
     - ``collector reads a half-row before the last tensor write lands``
   * - pipeline
     - a load frees its tile at its first request, in-flight check removed
     - ``tensor read after a load misses the loaded data``
   * - pipeline
     - a drain completion never frees its tile
     - liveness ``every acquire is granted`` and ``every command is taken``

A release that frees the tile one cycle earlier breaks nothing, because the honour
window moves with the scoreboard state. The margins come from the difference in
register stages between the owned path and the collector request path.

Running
^^^^^^^

``make model`` builds each verifier in ``build/model`` (``rumur --threads 4``, then
``cc -std=c11 -O2 -mcx16``), runs the two one after the other and prints one line per
model. A model fails on a violated property, an unreached cover, a crash or a run past
300 s, and its log stays in ``build/model``. It needs the Debian package ``rumur``
(``apt-get install -y rumur``) and runs outside CI.
