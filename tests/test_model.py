# Reference model against the directed cases

import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"
BENCH = ROOT / "tb" / "slc_tb_case.svh"


def test_cases_agree_with_model():
    passed, failed = check_cases.check(CASES, BENCH)
    assert passed > 0
    assert failed == 0


def test_changed_version_is_caught(tmp_path):
    for path in CASES.glob("*.hex"):
        shutil.copy(path, tmp_path / path.name)
    case = tmp_path / "read_share.hex"
    text = case.read_text()
    wrong = text.replace("1_0_1_1_0_1_05_ff_0008", "1_0_1_1_0_1_06_ff_0008")
    assert wrong != text
    case.write_text(wrong)
    passed, failed = check_cases.check(tmp_path, BENCH)
    assert failed == 1


def test_changed_counter_is_caught(tmp_path):
    for path in CASES.glob("*.hex"):
        shutil.copy(path, tmp_path / path.name)
    case = tmp_path / "false_match.hex"
    text = case.read_text()
    wrong = text.replace("5_0_1_6_0_0_00_00_0000_00_0000001", "5_0_1_6_0_0_00_00_0000_00_0000002")
    assert wrong != text
    case.write_text(wrong)
    passed, failed = check_cases.check(tmp_path, BENCH)
    assert failed == 1


def test_unlisted_case_is_caught(tmp_path):
    for path in CASES.glob("*.hex"):
        shutil.copy(path, tmp_path / path.name)
    shutil.copy(CASES / "reserved.hex", tmp_path / "extra.hex")
    passed, failed = check_cases.check(tmp_path, BENCH)
    assert failed == 1
