import json
import sys
from pathlib import Path

# a run folder whose report has lost its power figures, as one from a run
# that left the power check out
run, fault = Path(sys.argv[1]), Path(sys.argv[2])
(fault / "power").mkdir(parents=True, exist_ok=True)
report = json.loads((run / "report.json").read_text())
report["figures"] = {name: value for name, value in report["figures"].items() if "power" not in name}
(fault / "report.json").write_text(json.dumps(report, indent=1))
(fault / "power" / "instances.tsv").write_text((run / "power" / "instances.tsv").read_text())
