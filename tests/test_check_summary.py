import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from check_summary import summarize  # noqa: E402

TARGETS = ["outline-eco", "scan-check-bist-test", "shift-power-bist", "port-distance-bist"]

# A -k run at level 2: one check fails, one is not remade behind a failed
# prerequisite, and a -test target's bad input fails in a make of level 3.
LOG = """\
ERROR chain 3: no length found within 10735 shifts
make[3]: *** [bist/checks.mk:222: port-distance-bist] Error 1
scan-check-bist-test: the cut chain and the skipped flop were both found
make[2]: *** [Makefile:726: outline-eco] Error 1
make[2]: *** [bist/checks.mk:202: memory-off-check-bist] Error 1
make[2]: Target 'shift-power-bist' not remade because of errors.
make[1]: *** [Makefile:509: signoff-own-checks] Error 2
"""


def test_names_failed_and_skipped_targets_at_its_level():
    out, status = summarize(LOG.splitlines(), 2, 2, TARGETS, "own checks")
    assert status == 2
    assert out[0] == "own checks: 2 of 4 passed"
    assert out[1] == "own checks failed: outline-eco"
    assert out[2] == "own checks not run, since a target they need failed: shift-power-bist"
    assert out[3].startswith("own checks FAILED.")


def test_deeper_makes_are_not_counted():
    out, status = summarize(LOG.splitlines(), 3, 0, TARGETS, "own checks")
    assert status == 1
    assert "own checks failed: port-distance-bist" in out
    assert out[-1] == "own checks FAILED: make exited 0, but its log names failed targets"


def test_failed_status_without_a_named_target_fails():
    out, status = summarize(["make[2]: *** No rule to make target 'x'.  Stop."], 2, 2, TARGETS, "own checks")
    assert status == 2
    assert out[0] == "own checks: make exited 2, and which of the 4 targets failed is not known"
    assert out[-1] == "own checks FAILED: make exited 2, and no failed target was read from its log"


def test_clean_run_passes():
    out, status = summarize(["scan-check-bist-test: the cut chain and the skipped flop were both found"],
                            2, 0, TARGETS, "own checks")
    assert status == 0
    assert out[0] == "own checks: 4 of 4 passed"
    assert out[-1].startswith("own checks PASSED.")


def test_missing_log_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_summary.py"), "--log",
                             str(tmp_path / "none.log"), "--level", "1", "--status", "0", "outline"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "can't read" in result.stdout
