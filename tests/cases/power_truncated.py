import shutil
import sys
from pathlib import Path

# a run folder whose instances.tsv stops in the middle of a line, as a copy cut
# short by a full disk would
run, fault = Path(sys.argv[1]), Path(sys.argv[2])
(fault / "power").mkdir(parents=True, exist_ok=True)
shutil.copy(run / "report.json", fault / "report.json")
lines = (run / "power" / "instances.tsv").read_text().splitlines()
if len(lines) < 3:
    sys.exit(f"{run}: instances.tsv has no rows to cut")
cut = len(lines) // 2
lines[cut] = lines[cut][: len(lines[cut]) // 2]
(fault / "power" / "instances.tsv").write_text("\n".join(lines[: cut + 1]) + "\n")
