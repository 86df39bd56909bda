diff -ruN a/model/mlaa_model.py b/model/mlaa_model.py
--- a/model/mlaa_model.py
+++ b/model/mlaa_model.py
@@ -324,6 +324,38 @@
     return period, 2 * REPEAT_MARGIN + period
 
 
+# register map
+
+# address, name, access and reset value (None where the register holds no value of its own)
+REGISTERS = (
+    (0x00, "ID", "RO", 0x4D4C4141),
+    (0x04, "CONTROL", "RW", 0),
+    (0x08, "THRESHOLD", "RW", 0x10),
+    (0x0C, "STRIP_HEIGHT", "RW", 0x640),
+    (0x10, "STATUS", "RO", None),
+    (0x14, "IRQ_STATUS", "RW1C", 0),
+    (0x18, "STRIP_COUNT", "RO", 0),
+    (0x1C, "ERROR_COUNT", "RO", 0),
+    (0x20, "CORE_RESET", "WO", None),
+)
+REGISTER_ADDRESS = {name: address for address, name, _, _ in REGISTERS}
+
+
+def reset_registers():
+    """Return the register values after a cfg reset, by name."""
+    return {name: value for _, name, _, value in REGISTERS if value is not None}
+
+
+def software_core_reset(registers):
+    """Return the register values after a write of 1 to CORE_RESET."""
+    unknown = set(registers) - set(REGISTER_ADDRESS)
+    if unknown:
+        raise ValueError(f"no register named {', '.join(sorted(unknown))}")
+    state = dict(registers)
+    state["ERROR_COUNT"] = 0
+    return state
+
+
 # hex files as the testbench reads them
 
 def read_words(path):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -257,6 +257,36 @@
             raise AssertionError("a strip shorter than its period and margins was accepted")
 
 
+def test_register_map():
+    addresses = [address for address, _, _, _ in model.REGISTERS]
+    assert addresses == list(range(0, 0x24, 4))
+    assert model.REGISTER_ADDRESS["CORE_RESET"] == 0x20
+    assert model.REGISTERS[-1] == (0x20, "CORE_RESET", "WO", None)
+    assert model.reset_registers() == {
+        "ID": 0x4D4C4141, "CONTROL": 0, "THRESHOLD": 0x10, "STRIP_HEIGHT": 0x640,
+        "IRQ_STATUS": 0, "STRIP_COUNT": 0, "ERROR_COUNT": 0,
+    }
+
+
+def test_software_core_reset():
+    # clear ERROR_COUNT and keep the settings, interrupts and strip count
+    before = model.reset_registers()
+    before.update(CONTROL=0x7, THRESHOLD=0x20, STRIP_HEIGHT=1200, IRQ_STATUS=0x1, STRIP_COUNT=5, ERROR_COUNT=3)
+    after = model.software_core_reset(before)
+    assert after["ERROR_COUNT"] == 0
+    assert {name: value for name, value in after.items() if name != "ERROR_COUNT"} == \
+        {name: value for name, value in before.items() if name != "ERROR_COUNT"}
+    assert before["ERROR_COUNT"] == 3
+
+    # reject a name outside the map
+    try:
+        model.software_core_reset({"ERROR_COUNTER": 3})
+    except ValueError as error:
+        print(f"rejected as expected: {error}")
+    else:
+        raise AssertionError("a register outside the map was accepted")
+
+
 def main():
     tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
     failed = 0
