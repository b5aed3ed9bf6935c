diff --git a/mk/bench.mk b/mk/bench.mk
index e5b95d1..ed8a870 100644
--- a/mk/bench.mk
+++ b/mk/bench.mk
@@ -3,7 +3,9 @@
 
 BENCH_DIR := build/bench
 BENCH_RUNS := workload func_b reset_core reset_fe reset_dm replica_window overrun \
-	two_subbands threshold second_burst one_lane clock_switch
+	two_subbands threshold second_burst one_lane clock_switch \
+	lead_one lead_max lead_wrap lead_lapped lead_change lead_reset_core lead_reset_fe \
+	lead_ready_in lead_ready_past workload_lead workload_lead_b
 BENCH_PERIOD ?= 0.9042245
 BENCH_JOBS ?= 4
 FLOW_HOME ?= /opt/orfs/flow
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 438a0f6..b12c497 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -6,6 +6,11 @@ Every file here is written by ``tests/gen_cases.py`` from the reference model
 CHECK=1`` fails if they differ from a fresh run. Each case ``NAME`` has four
 files, read by the testbench with ``+test=NAME``.
 
+Release 1.1 adds the LEAD packet (opcode 6) and the ``lead_*`` and
+``workload_lead*`` cases. The patched copy of the project writes all cases
+again when it is made. Its release 1.0 cases come out as the files here,
+except that the workload's unused opcode becomes 7, since 6 is now LEAD.
+
 ``NAME.in.hex``
    The ingress stream, one 144-bit word a line: kind [143:140], subband
    [139:138], idle clk_fe cycles after the beat [137:128] and data [127:0].
