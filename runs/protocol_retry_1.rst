Ring retries of one line
========================

The cluster rules of "Ersekujvar-L3 quadrant interface", section "L2
requests", let a requester answer nack to every READ, READ_OWN and UPGRADE
snoop of its line that follows its own, until its data arrives or its
combined response is RETRY, and claimed that the first of two requesters
completes. A snoop bound for RETRY nacks its followers all the same, and so
do the slices' snoop entries for it. With fixed retry delays every snoop of a
line can then follow another requester's waiting snoop, and nothing
completes: two READ_OWNs repeat every 15 cycles (R44), four READs every 24
cycles (R45), and the READ storm between an O and an S holder (R43) runs its
chain through the slices' entries.

A requester now sends a ring READ, READ_OWN or UPGRADE, the first time or
after RETRY, only when every snoop of its line from another requester that it
has seen has had its combined response, and its snoop reaches the pins of
every quadrant at least one cycle after those responses, when the slices have
freed their entries. The nack rule stays as it was. Requests sent before either requester
saw the other's snoop still meet in flight, and the later ones must be
nacked, or memory supplies a second copy. Because a requester never nacks a
snoop ahead of its own, the first of them is nacked by no other requester.
The nack between a requester's CACHE and its data is still needed too.

Message model
-------------

REQUEST_WAITS_FOR_SNOOPS guards the model's three rules that issue a ring
READ, READ_OWN or UPGRADE. The check is a bound: a ring request that gets a
third RETRY while another requester's READ, READ_OWN or UPGRADE of its line
waits in the ring stops the model (CONTENDED_RETRIES is 2). We used a bound
because rumur's ``liveness`` only asks that from every reachable state some
state that meets it can still be reached (the rumur manual, "Properties",
section "Liveness"). In the untimed model a requester can always wait for
the other's combined response, so such a property cannot see this livelock.
A copy with the old rule and the property that every ring request can
complete gave "No error found" at 3,553,267 states in 155 s, as the model's
own "every tracker entry is freed" does.

``make model`` on commit 29a3766 with the constant set false::

    l3_messages: FAIL (exit 1), see /var/cache/l3/protocol-build/old_rule/formal/l3_messages.log
    	Assertion failed: formal/l3_messages.m:590.5-591.89: ring request retried again and again while other requests of its line waited

In the trace both clusters read line 1 on their L2 links. Cluster 1 gets its
MISS first and sends a ring READ, which cluster 0 nacks for its L2 read.
Cluster 0 then sends its ring READ while cluster 1's snoop waits, and from
there every combined response is RETRY and each cluster sends again while the
other's snoop waits. After every second response the ring holds the same two
snoops. With the constant true, on the same commit::

    l3_messages: PASS, 3218904 states, 10467158 rules fired in 138s. (138 s)
    l3_tag_pipe: PASS, 410864 states, 1407025 rules fired in 108s. (108 s)

.. list-table::
   :header-rows: 1

   * - Run
     - l3_messages
     - l3_tag_pipe
   * - daabcaf, before the rule and the bound
     - pass, 3,553,267 states, 154 s
     - pass, 410,864 states, 107 s
   * - 29a3766, REQUEST_WAITS_FOR_SNOOPS false
     - fail on the retry bound, 15,249 states, 0 s
     - not run
   * - 29a3766, REQUEST_WAITS_FOR_SNOOPS true
     - pass, 3,218,904 states, 138 s
     - pass, 410,864 states, 108 s

Two more copies, with the rule on, asked whether the nack rule can change.
Without the nack between CACHE and the fill the model fails at 4,767 states
with "fill carries a stale line". Without the nack while a ring request waits
for its combined response it passes with the same 3,218,904 states. A snoop
reaches every agent in the step that issues it, so with the send rule two
ring requests of one line never meet in flight in the model, and that part of
the nack rule never acts there.

Not checked
-----------

The bound passes because the send rule keeps the count at 0 when snoops
arrive everywhere at once. It shows that R44's chain cannot start in the
model, not that every request completes, and it says nothing of requests
retried for other agents' work. Requests sent before either requester saw the
other's snoop, and the one-cycle margin at the quadrants' pins, are outside the
model, as are R45's four requesters and R43's storm, since the model has two
clusters. No bench run was made. The RTL does not change, and the
testbench's cluster model must keep the new rule for the cluster_retry cases
of model_cases.
