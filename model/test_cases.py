# Committed test case checks

import filecmp
from dataclasses import replace
from pathlib import Path

import pytest

from model import make_cases

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
NAMES = ["basic", "falling", "commit", "sustained", "overflow", "rounding"]


def read_hex(path, digits):
    lines = path.read_text().splitlines()
    count = int(lines[0], 16)
    assert len(lines[0]) == 8
    assert all(len(line) == digits for line in lines[1:]), f"{path.name} has a line of the wrong width"
    return count, [int(line, 16) for line in lines[1:]]


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    make_cases.main(["--out", str(folder)])
    return folder


def test_generator_reproduces_committed_cases(regenerated):
    if not CASES.is_dir():
        pytest.fail(f"{CASES} is missing")
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*") if path.is_file())
    fresh = sorted(path.relative_to(regenerated) for path in regenerated.rglob("*") if path.is_file())
    assert committed == fresh
    for name in fresh:
        assert filecmp.cmp(CASES / name, regenerated / name, shallow=False), f"{name} differs"


@pytest.mark.parametrize("name", NAMES)
def test_case_format(regenerated, name):
    folder = regenerated / name
    configs, words = read_hex(folder / "cfg.hex", 8)
    assert len(words) == 20 * configs
    windows, plan = read_hex(folder / "plan.hex", 8)
    assert len(plan) == windows and all(index < configs for index in plan)
    sample_windows, samples = read_hex(folder / "samples.hex", 32)
    assert sample_windows == windows and len(samples) == 512 * windows
    assert len((folder / "README").read_text().splitlines()) == 1

    # Compare the report lists of the three column counts
    lists = {}
    for columns in (8, 16, 24):
        count, reports = read_hex(folder / f"expect_c{columns}.hex", 16)
        assert count == len(reports)
        assert all((word >> 43) & 0x1F == 0 and word >> 48 < windows for word in reports)
        assert [word >> 48 for word in reports] == sorted(word >> 48 for word in reports)
        lists[columns] = reports
    assert sorted(lists[8]) == sorted(lists[16]) == sorted(lists[24])


def test_cases_differ_between_column_counts(regenerated):
    orders = [read_hex(regenerated / "overflow" / f"expect_c{columns}.hex", 16)[1] for columns in (8, 16, 24)]
    assert orders[0] != orders[1] and orders[1] != orders[2]


def test_checks_reject_cases_that_miss_their_purpose():
    broken = []
    case = make_cases.basic()
    case.configs = [replace(case.configs[0], thresh=0xFFFFFFFF)]
    broken.append((case, make_cases.check_basic))
    case = make_cases.falling()
    case.configs = [replace(case.configs[0], drift=0)]
    broken.append((case, make_cases.check_falling))
    case = make_cases.commit()
    case.plan = [0, 0, 0]
    broken.append((case, make_cases.check_commit))
    case = make_cases.sustained()
    case.configs = [replace(case.configs[0], thresh=0)]
    broken.append((case, make_cases.check_sustained))
    case = make_cases.overflow()
    case.configs = [replace(case.configs[0], thresh=10_000_000)]
    broken.append((case, make_cases.check_overflow))
    case = make_cases.rounding()
    case.sample_i[0, make_cases.ROUNDING_LAG, make_cases.ROUNDING_PORT] += 300
    broken.append((case, make_cases.check_rounding))
    for case, checker in broken:
        with pytest.raises(make_cases.CaseError):
            make_cases.evaluate(case, checker)
