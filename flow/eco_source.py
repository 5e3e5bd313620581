# Source database of the ECO, a copy of the routed database

import os
import shutil
import sys

import odb

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)

# Free the SRAM wrappers' delay cells for repair
# The tree stage holds them by instance, and the ECO's clock balance can make an SRAM input miss hold by a few ps.
# Hold repair then stops (RSZ-3009) on a driver whose only loads are held delay cells (first seen in btf-lp), and
# repair_design stops (RSZ-3006) where it would buffer such a net on its extracted load (revision A0's read enable of
# lane 2 once its ties were shared), so here they are freed and a repair may put a buffer ahead of them. Setup repair
# leaves them, since an SRAM input has setup slack to spare.
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(source, "6_final.odb"))
block = db.getChip().getBlock()
freed = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_dlygate4sd") and ".u_sram_" in inst.getName() and inst.isDoNotTouch():
        inst.setDoNotTouch(False)
        freed += 1
if freed == 0:
    sys.exit("eco_source: no held delay cell of an SRAM wrapper found")
print(f"eco_source: {freed} delay cells of the SRAM wrappers freed for repair", flush=True)
odb.write_db(db, os.path.join(target, "6_final.odb"))

# Take the constraints and parasitics as they are
for name in ("6_final.sdc", "6_final.spef"):
    shutil.copyfile(os.path.join(source, name), os.path.join(target, name))
