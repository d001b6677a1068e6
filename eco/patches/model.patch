--- a/model/vct_model.py
+++ b/model/vct_model.py
@@ -59,6 +59,7 @@
 STATUS_RETURNED_PACKET = 1 << 11
 STATUS_STALE_TOKEN = 1 << 12
 STATUS_MERGE_SEQ_MISMATCH = 1 << 13
+STATUS_EXCHANGE_TIMEOUT_SEEN = 1 << 14
 
 # ----------------------------------------------------------------------------
 # Bench script codes
@@ -395,6 +396,8 @@
         self.last_served = 0
         self.hold_limit = 0x400
         self.xchg_timeout = 0x1000
+        self.exchange_timeout = False
+        self.exchange_timeout_seen = False
 
     def write(self, address, value):
         if REG_WALSH <= address < REG_WALSH + 16:
@@ -407,8 +410,33 @@
             self.hold_limit = value & 0xFFFF
         elif address == REG_XCHG_TIMEOUT:
             self.xchg_timeout = value & 0xFFFF
-        elif address == REG_CTRL and value & CTRL_COMMIT:
-            self.commit_pending = True
+        elif address == REG_CTRL:
+            if value & CTRL_COMMIT:
+                self.commit_pending = True
+
+            # a timeout that stands in the cycle of the clear sets the flag again
+            if value & CTRL_CLEAR_STATUS:
+                self.exchange_timeout_seen = self.exchange_timeout
+            if value & CTRL_TOKEN_NEW and self.master and self.exchange_timeout:
+                self.exchange_timeout = False
+
+    def exchange_timer_expired(self):
+        """The exchange timer reached XCHG_TIMEOUT, on the master only."""
+        if self.master:
+            self.exchange_timeout = True
+            self.exchange_timeout_seen = True
+
+    def token_returned_or_passed(self):
+        self.exchange_timeout = False
+
+    def status(self, live):
+        """STATUS from the other bits as the scenario knows them."""
+        value = live & ~(STATUS_EXCHANGE_TIMEOUT | STATUS_EXCHANGE_TIMEOUT_SEEN)
+        if self.exchange_timeout:
+            value |= STATUS_EXCHANGE_TIMEOUT
+        if self.exchange_timeout_seen:
+            value |= STATUS_EXCHANGE_TIMEOUT_SEEN
+        return value
 
     def seq_state(self):
         return (self.current_seq | (self.last_symbol << 8) | (int(self.servable) << 16)
@@ -2018,6 +2046,162 @@
     return run
 
 
+def run_exchange_timeout_seen():
+    """Sticky exchange timeout on the master, and never on another chip."""
+    run = Scenario("exchange_timeout_seen", 1012)
+    chip_id = 2
+    step = 0x4D
+    walsh = power_up(run, chip_id, 0, step, hold_limit=1, xchg_timeout=1, watchdog_us=1000)
+    seq = 0x20
+
+    # not the master: a token held to HOLD_LIMIT, one passed and a token_new,
+    # long after a short XCHG_TIMEOUT
+    total, _ = run.new_report(0, seq)
+    run.release_reports(1)
+    run.wait_reports(total)
+    arrived = run.signal()
+    run.ring_wait_main(arrived)
+    run.ring_packet(run.through_packet())
+    run.ring_packet(token_to_us(run, seq))
+    held = run.ring_mark()
+    run.wait_ring(held)
+    run.wait_ns(1000)
+    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD))
+    run.poll(REG_STATUS, 0, mask=STATUS_TOKEN_HELD)
+    older = run.signal()
+    run.ring_wait_main(older)
+    run.ring_packet(token_to_us(run, seq - 1))
+    run.expect_own_token(seq - 1)
+    run.ring_packet(run.through_packet())
+    run.wait_own_expected()
+    run.wait_ns(20000)
+    run.chip.exchange_timer_expired()
+    run.write(REG_CTRL, CTRL_TOKEN_NEW)
+    run.op(OP_CHECK_QUIET, QUIET_OWN, 500)
+    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID))
+    done = run.ring_mark()
+    run.wait_ring(done)
+    run.wait_clocks(DOMAIN_TX, 100)
+    run.op(OP_CHECK_FORWARD)
+
+    # master from here, written while both ring domains are in reset
+    run.op(OP_RESET_ASSERT, RESET_RX | RESET_TX | RESET_CORE)
+    run.wait_ns(100)
+    run.op(OP_RESET_RELEASE, RESET_CORE)
+    run.chip.core_reset()
+    run.wait_clocks(DOMAIN_CFG, 8)
+    run.write(REG_RING_CTRL, chip_id | 4)
+    run.set_id(chip_id, 1)
+    run.write(REG_XCHG_TIMEOUT, 2)
+    run.read(REG_STATUS, run.chip.status(STATUS_RING_IN_RESET))
+    configure(run, walsh, step)
+    run.op(OP_RESET_RELEASE, RESET_RX | RESET_TX)
+    run.wait_clocks(DOMAIN_TX, 30)
+
+    # first timeout, counted from the core reset
+    seq = 0x40
+    total, _ = run.new_report(0, seq)
+    run.release_reports(1)
+    run.wait_reports(total)
+    run.poll(REG_STATUS, STATUS_EXCHANGE_TIMEOUT, mask=STATUS_EXCHANGE_TIMEOUT)
+    run.chip.exchange_timer_expired()
+    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID))
+
+    # The timeout stands in every cycle, so a clear_status meets an event
+    # and leaves the flag set.
+    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
+    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID))
+
+    # token_new and clear_status in one write: the timeout still stands in
+    # the cycle of the clear, so the flag stays. The new token waits for the
+    # end of the running sequence.
+    run.write(REG_CTRL, CTRL_TOKEN_NEW | CTRL_CLEAR_STATUS)
+    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD))
+    run.op(OP_CHECK_QUIET, QUIET_OWN, 300)
+    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
+    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD))
+
+    # Symbol 63 out of order ends the sequence unservable, so the token is
+    # passed at once. It returns only after the timer has run out, and the
+    # return clears the timeout before the host reads STATUS.
+    total, _ = run.new_report(63, seq)
+    run.expect_own_token(seq)
+    run.release_reports(1)
+    run.wait_own_expected()
+    run.chip.token_returned_or_passed()
+    run.wait_ns(30000)
+    run.chip.exchange_timer_expired()
+    late = run.signal()
+    run.ring_wait_main(late)
+    run.ring_packet(token_to_us(run, seq))
+    returned = run.ring_mark()
+    run.wait_ring(returned)
+    run.wait_ns(1000)
+    run.chip.token_returned_or_passed()
+    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD))
+
+    # Register port reset in mid-sequence, with both ring resets as the board
+    # applies it. The flag is a core register and stays set. Chip id and
+    # master bit return to 0 and are written again.
+    seq = seq + 1
+    total, _ = sequence_reports(run, seq, range(10))
+    run.release_reports(10)
+    run.wait_reports(total)
+    run.op(OP_RESET_ASSERT, RESET_RX | RESET_TX | RESET_CFG)
+    run.wait_ns(100)
+    run.op(OP_RESET_RELEASE, RESET_CFG)
+    run.wait_clocks(DOMAIN_CFG, 8)
+    run.read(REG_RING_CTRL, 0)
+    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD | STATUS_RING_IN_RESET))
+    run.write(REG_RING_CTRL, chip_id | 4)
+    run.op(OP_RESET_RELEASE, RESET_RX | RESET_TX)
+    run.wait_clocks(DOMAIN_TX, 30)
+    total, _ = sequence_reports(run, seq, range(10, 20))
+    run.release_reports(10)
+    run.wait_reports(total)
+    run.read(REG_SEQ_STATE, run.chip.seq_state())
+    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD))
+
+    # Core reset in mid-sequence: the flag is cleared with the rest of the
+    # core register file, and the held token is lost.
+    run.op(OP_RESET_ASSERT, RESET_CORE)
+    run.wait_ns(100)
+    run.op(OP_RESET_RELEASE, RESET_CORE)
+    run.chip.core_reset()
+    run.read(REG_STATUS, run.chip.status(0))
+
+    # set again by the next timeout, and token_new clears only the live bit
+    run.write(REG_XCHG_TIMEOUT, 2)
+    seq = seq + 1
+    total, _ = run.new_report(0, seq)
+    run.release_reports(1)
+    run.wait_reports(total)
+    run.poll(REG_STATUS, STATUS_EXCHANGE_TIMEOUT, mask=STATUS_EXCHANGE_TIMEOUT)
+    run.chip.exchange_timer_expired()
+    run.read(REG_STATUS, run.chip.status(0))
+    run.write(REG_CTRL, CTRL_TOKEN_NEW)
+    run.read(REG_STATUS, run.chip.status(STATUS_TOKEN_HELD))
+    run.op(OP_CHECK_QUIET, QUIET_OWN, 300)
+    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
+    run.read(REG_STATUS, run.chip.status(STATUS_TOKEN_HELD))
+
+    # passed and back within XCHG_TIMEOUT: no timeout
+    total, _ = run.new_report(63, seq)
+    run.expect_own_token(seq)
+    run.release_reports(1)
+    run.wait_own_expected()
+    run.chip.token_returned_or_passed()
+    run.ring_wait_own_expected()
+    run.ring_idle(10)
+    run.ring_packet(token_to_us(run, seq))
+    returned = run.ring_mark()
+    run.wait_ring(returned)
+    run.wait_ns(1000)
+    run.read(REG_STATUS, run.chip.status(STATUS_TOKEN_HELD))
+    finish(run)
+    return run
+
+
 # ----------------------------------------------------------------------------
 # Main
 # ----------------------------------------------------------------------------
@@ -2034,6 +2218,7 @@
     run_register_writes_mid_sequence,
     run_token_recovery,
     run_core_reset_pulse_test_mode,
+    run_exchange_timeout_seen,
 )
 
 
