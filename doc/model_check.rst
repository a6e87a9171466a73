The ordering, flush and recovery rules of section 2 are model-checked in Murphi with
rumur before the tracker RTL is written. The model is ``model/murphi/sgw_message.m``, and
``make model`` builds and runs it outside CI. The verifier is compiled with
``cc -O2 -mcx16 -pthread`` and runs on 4 threads with a limit of 300 s.
``make model-mutants`` runs the model once with each decision of section 4.4 reversed and
fails unless every such run fails with the expected error.

4.1 Message model
-----------------

The model holds three agents that exchange messages: the block, the media controller and
an observer that only records what has become persistent. A message that the receiving
state does not expect is an error. The messages are listed in the following table.

.. table:: Messages of the model

   ======================= ================== ==================================================
   Message                 Direction          Contents
   ======================= ================== ==================================================
   old-line read           block to media     line, with a snapshot of every accepted write
   read return             media to block     in request order, with the requester's identity
   log line write          block to media     tag, log position, old line
   record header write     block to media     tag, log position, transaction, record
   data write              block to media     tag, line, byte enables, data
   commit record write     block to media     tag, log position, transaction
   ``pf_flush``            block to media     covers every write accepted so far
   persist acknowledge     media to block     tag of one covered write, in any order
   ======================= ================== ==================================================

The block keeps the tag table, per-record counts of issued, returned, accepted and
acknowledged lines, the fence, the R4 hold, the commit order, the completions in order,
and the log head, tail and space. It picks any free tag for each write, and the order of
data writes across fence-cleared records is free apart from the rules under check. The
media controller keeps every accepted write until its acknowledge, applies writes to one
line in acceptance order, and in one half of the start states acknowledges only writes
that a flush covers, while in the other half it may acknowledge any accepted write at
once.

A crash is taken in every state. For every subset of the accepted writes that are not
acknowledged, those writes are made persistent in acceptance order, together with every
acknowledged write, and recovery runs as in the Pinhel-SGW interface specification,
section 5.6. The CRC is abstract: a header is valid only if each log position of its
record holds the old line that the header describes.

A clock reset of the block alone clears the block state while the media controller keeps
its writes and reads. During reset and the drain window, acknowledges and read returns are
dropped. The drain window ends once no read is outstanding and no covered write is left
unacknowledged, which is what a window longer than ACK_BOUND after the release flush and
longer than MAX_READ_LATENCY guarantees. Recovery then runs on the media, the log is
cleared, and the same transaction is run again with new data.

4.2 Size
--------

Lines have two bytes, which stand for the two parts of a partial line. The workloads are
listed in the following table. Each runs with both media behaviours, so the model has six
start states.

.. table:: Workloads

   ================== ==========================================================================
   Workload           Contents
   ================== ==========================================================================
   overlap, wide log  T0: record 0 (line 0 whole, line 1 byte 0). T1: record 1 (line 1 byte 1),
                      record 2 (line 0 byte 1, line 1 whole). Log of 10 lines, starting at
                      position 6, so T1 wraps and both transactions can be open at once.
   overlap, tight log The same transactions in a log of 7 lines, the least that the log bound
                      admits for T1, so the walker stalls for space.
   clock reset        T0: one record of line 0 whole. ``rst_n`` may be asserted in any state
                      before T0 completes, and T0 runs again after the drain window.
   ================== ==========================================================================

These cover the collisions of interest: T1 starts inside T0's range (line 0 byte 1), line
1 is shared by the end of T0 and the start of T1, the two segments of T1 share line 1 with
overlapping bytes, records 0 and 2 have two lines, and WRITE_TAGS is 2, so a two-line
record with its header (three writes) cannot hold all its tags at once. Each case is
confirmed reached by a cover property of the model.

4.3 Properties and results
--------------------------

The model checks the following properties.

.. table:: Properties

   ============ ========================================================================
   Property     Check
   ============ ========================================================================
   ownership    A write is never presented with a tag that an unacknowledged write holds.
                An acknowledge or read return is taken only by the write or read that
                holds its tag. An acknowledge for a free tag outside the drain window is
                an error.
   data         After a crash in any state and recovery, the image equals transactions 0
                to j applied whole and in order, for some j at or above every completed
                transaction.
   order        R1 at each data write, R2 at each commit record and completion, checked
                against what is persistent at the media controller. ``pf_flush`` is due
                while any accepted write is uncovered (R3).
   deadlock     No state without a successor, and from every state all transactions can
                complete (rumur liveness).
   ============ ========================================================================

The figures printed by the run are given in the following table.

.. table:: Run figures

   ==================== ========== ============= ======= =========
   Model                States     Rules fired   Time    Result
   ==================== ========== ============= ======= =========
   message              13,512     39,609        1 s     no error
   ==================== ========== ============= ======= =========

The state is 675 bits. A pipeline model of the tracker, cycle by cycle, has not been
written, so the stalls, bypasses and latencies of section 3.2 are not model-checked.

4.4 Decisions
-------------

Each decision below was checked by reversing it in the model. The results are given in
the following table.

.. table:: Decisions and their checks

   ============================================== ================================================
   Decision                                       Result of the check
   ============================================== ================================================
   R4 holds an old-line read while an earlier     needed: without it a committed transaction
   open transaction has not had its write to      loses its bytes of a shared line when a later
   that line accepted                             uncommitted one is undone
   commit record k waits for the acknowledges     ordering needed: unordered commits let a crash
   of the data writes of k and of commit k-1      keep T1 while T0's data is lost. Enough as
                                                  stated. Waiting only until commit k-1 is
                                                  accepted also passes.
   ``pf_flush`` after every accepted write        needed: a flush raised per record deadlocks
                                                  when the record has more writes than tags
   ``pf_flush`` once after ``rst_n`` release      needed: without it the drain window can end
                                                  with an old write unacknowledged, and its tag
                                                  is handed to a new write
   tail kept at the newest acknowledged commit    not shown at this size, because two
   record                                         transactions cannot overwrite a commit record
                                                  before the headers that it covers
   data writes of a transaction in record order   added: without it the later segment's bytes
                                                  are overwritten by the earlier segment
   ============================================== ================================================

The last row is a change to the design. The arbiter of section 3.1 offers data of
fence-cleared records oldest first, but the fences of two records of one transaction can
clear out of order, since acknowledges arrive in any order. The data of a record is
therefore offered only when every data write of the earlier records of its transaction
has been accepted. This keeps the segment order on a shared line that the Pinhel-SGW
interface specification, section 6, requires, at the cost of a rare stall.

The weaker commit rule (commit record k presented once commit record k-1 is accepted)
passes because the data of k-1 is already persistent when its commit record is
presented, so a crash that keeps commit k and loses commit k-1 still finds k-1 applied.
It would take one persist round trip per transaction out of the commit chain. The
specification keeps the acknowledged form.

4.5 Counterexamples
-------------------

Each reversed decision gave one trace. They are replayed on the testbench as the directed
tests below, with the media model holding back acknowledges within ACK_BOUND as stated.

.. table:: Counterexamples as testbench scenarios

   ================== ===========================================================================
   Check reversed     Scenario
   ================== ===========================================================================
   R4 hold            T0 writes line A whole and the first half of line B. T1 writes the second
                      half of B. Hold T0's data write to B (``mw_ready`` low) so that T1's
                      old-line read of B could go first. T0 commits, T1's log is persistent and
                      its commit is not. Power loss and recovery must leave T0's bytes in B.
   commit order       T0 writes two lines, T1 three records. Withhold the acknowledges of T0's
                      data writes while T1's arrive at once. T1's commit record must not be
                      presented before T0's. Power loss with T1's commit persistent and T0's
                      data lost is the failure.
   flush per record   WRITE_TAGS below the writes of one record, acknowledges withheld until a
                      covering flush. The walk must not hang.
   release flush      Accept one log write, assert ``rst_n`` before any flush, release it and
                      withhold that acknowledge until a flush covers it. The block must raise
                      ``pf_flush`` after release and ignore the acknowledge in the drain window,
                      so the tag is never held twice.
   record order       T1 has segment 0 on the second half of line B and segment 1 on the
                      second half of A and all of B. Delay the acknowledge of segment 0's
                      header so that segment 1's fence clears first. Segment 0's data write
                      to B must still come first, and B must end with segment 1's bytes.
   ================== ===========================================================================

4.6 Limits of the model
-----------------------

The model leaves out the following, which the testbench covers instead:

- timing, apart from the drain window and the acknowledge bound as described in 4.1;
- more than two transactions, so the tail rule is argued and not shown;
- the real CRC, transaction-number wrap, descriptor checks, STATUS 2 and the log bound;
- byte-level alignment, source reads and staging;
- reads of one walker are issued in record order and log records are written in order;
- a crash during recovery, and the ``hresetn`` domain.
