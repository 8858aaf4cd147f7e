# ============================================================================
# handoff_damage.py
# Copy of the hand-off views with one view damaged
# ============================================================================

# Run as: python3 handoff_damage.py VIEWS_DIR OUT_DIR KIND, where KIND is
# liberty (the slow STM-16 model cut off halfway), sdc (a host port renamed
# in the STM-16 constraints) or lef (a pin taken out of the abstract).
import glob
import os
import re
import shutil
import sys

source, target, kind = sys.argv[1:4]
if os.path.isdir(target):
    shutil.rmtree(target)
os.makedirs(target)
for path in glob.glob(os.path.join(source, "adm_slice*.lef")) + \
        glob.glob(os.path.join(source, "adm_slice_*.lib")) + \
        glob.glob(os.path.join(source, "adm_slice_*.sdc")):
    shutil.copy(path, target)


if kind == "liberty":
    path = os.path.join(target, "adm_slice_stm16_ss_100C_1v60.lib")
    with open(path) as stream:
        text = stream.read()
    with open(path, "w") as stream:
        stream.write(text[:len(text) // 2])
elif kind == "sdc":
    path = os.path.join(target, "adm_slice_stm16.sdc")
    with open(path) as stream:
        text = stream.read()
    text, count = re.subn(r"\breg_req\b", "reg_request", text, count=1)
    if not count:
        sys.exit(f"handoff_damage: no port reg_req in {path}")
    with open(path, "w") as stream:
        stream.write(text)
elif kind == "lef":
    path = os.path.join(target, "adm_slice.lef")
    with open(path) as stream:
        text = stream.read()
    text, count = re.subn(r"(?ms)^  PIN reg_we\n.*?^  END reg_we\n", "", text)
    if not count:
        sys.exit(f"handoff_damage: no pin reg_we in {path}")
    with open(path, "w") as stream:
        stream.write(text)
else:
    sys.exit(f"handoff_damage: unknown damage {kind}")
print(f"handoff_damage: {kind} damaged in {path}")
