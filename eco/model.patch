--- a/model/raid6.py
+++ b/model/raid6.py
@@ -1,6 +1,7 @@
 from . import gf
 
 UNIT_BYTES = 2048
+WORD_BYTES = 8
 MAX_DATA_INDEX = 29
 
 ACC_DATA = 0
@@ -47,6 +48,7 @@
     def __init__(self, size=UNIT_BYTES):
         self.p = bytes(size)
         self.q = bytes(size)
+        self.written = False
 
     def accumulate(self, op, index, data):
         if op == ACC_DATA:
@@ -58,9 +60,18 @@
             self.q = gf.xor(self.q, data)
         else:
             raise ValueError(f"op {op} is not an accumulate")
+        self.written = True
 
     def drain(self, op, index_a=0, index_b=0):
         a0, b0, a1, b1 = coefficients(op, index_a, index_b)
         out0 = gf.xor(gf.scale(a0, self.p), gf.scale(b0, self.q))
         out1 = gf.xor(gf.scale(a1, self.p), gf.scale(b1, self.q))
         return out0, out1
+
+    # res_err of each 8-byte slice word, in address order
+    def drain_errors(self, op):
+        errors = []
+        for start in range(0, len(self.p), WORD_BYTES):
+            nonzero = any(self.p[start:start + WORD_BYTES]) or any(self.q[start:start + WORD_BYTES])
+            errors.append(not self.written or (op == DRAIN_VERIFY and nonzero))
+        return errors
--- a/tb/rpe_tb_model.svh
+++ b/tb/rpe_tb_model.svh
@@ -502,15 +502,20 @@
   logic [7:0] p;
   logic [7:0] q;
   bit res_err;
+  bit verify;
   unit = desc_word[n][1:0];
   coef = drain_coefficients(desc_word[n]);
   res_err = 1'b0;
+  verify = desc_word[n][5:2] == OP_DRAIN_VERIFY;
   for (int k = 0; k < UNIT_BYTES; k++) begin
     if (!unit_written[unit][k / 32]) begin
       res_err = 1'b1;
     end
     p = unit_written[unit][k / 32] ? unit_p[unit][k] : 8'd0;
     q = unit_written[unit][k / 32] ? unit_q[unit][k] : 8'd0;
+    if (verify && (p != 8'd0 || q != 8'd0)) begin
+      res_err = 1'b1;
+    end
     expect_out[n][0][k] = gf_mul(coef[7:0], p) ^ gf_mul(coef[15:8], q);
     expect_out[n][1][k] = gf_mul(coef[23:16], p) ^ gf_mul(coef[31:24], q);
   end
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -110,6 +110,39 @@
     assert not any(out0[1:] + out1[1:])
 
 
+def verified_unit(rng, size):
+    data = [rng.randbytes(size) for _ in range(8)]
+    p, q = raid6.generate(data)
+    unit = raid6.Unit(size)
+    for index, strip in enumerate(data):
+        unit.accumulate(raid6.ACC_DATA, index, strip)
+    unit.accumulate(raid6.ACC_P, 0, p)
+    unit.accumulate(raid6.ACC_Q, 0, q)
+    return unit
+
+
+@pytest.mark.parametrize("op", [raid6.ACC_DATA, raid6.ACC_P, raid6.ACC_Q])
+def test_verify_errors_on_nonzero_words(op):
+    size = 64
+    unit = verified_unit(random.Random(op), size)
+    assert unit.drain_errors(raid6.DRAIN_VERIFY) == [False] * (size // raid6.WORD_BYTES)
+
+    for byte in (0, 7, 8, 36, 63):
+        unit = verified_unit(random.Random(byte), size)
+        change = bytearray(size)
+        change[byte] = 0x80
+        unit.accumulate(op, 5, bytes(change))
+        errors = unit.drain_errors(raid6.DRAIN_VERIFY)
+        assert errors == [word == byte // raid6.WORD_BYTES for word in range(size // raid6.WORD_BYTES)]
+        assert not any(unit.drain_errors(raid6.DRAIN_PQ))
+        assert not any(unit.drain_errors(raid6.DRAIN_REBUILD))
+
+
+def test_unwritten_unit_errors_on_every_drain():
+    for op in (raid6.DRAIN_PQ, raid6.DRAIN_REBUILD, raid6.DRAIN_VERIFY):
+        assert all(raid6.Unit(64).drain_errors(op))
+
+
 def test_tuple_removal_and_insertion_are_inverse():
     rng = random.Random(10)
     data = rng.randbytes(raid6.UNIT_BYTES)
