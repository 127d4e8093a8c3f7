#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_access_table.py  access table checker on good and bad tables
# ------------------------------------------------------------------

import filecmp
import glob
import os
import subprocess
import sys
import tempfile

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CHECKER = os.path.join(REPOSITORY, "scripts", "check_access_table.py")
GENERATOR = os.path.join(REPOSITORY, "scripts", "gen_access_table.py")
TABLE = os.path.join(REPOSITORY, "tests", "cases", "access_table.csv")
RTL = os.path.join(REPOSITORY, "rtl", "iteration")
GENERATED = ("access_table.sv", "access_start_pkg.sv", "upper_power_table.sv", "recent_read_table.sv")
BAD_TABLES = sorted(glob.glob(os.path.join(
    REPOSITORY, "tests", "cases", "bad_access_tables", "*.csv")))


def run_checker(*arguments):
    return subprocess.run([sys.executable, CHECKER, *arguments],
                          capture_output=True, text=True)


def test_good_table_passes():
    result = run_checker(TABLE, "--rtl", RTL)
    assert result.returncode == 0, result.stdout


def test_committed_files_are_current():
    with tempfile.TemporaryDirectory() as folder:
        csv = os.path.join(folder, "access_table.csv")
        subprocess.run([sys.executable, GENERATOR, "--csv", csv, "--rtl", folder], check=True)
        assert filecmp.cmp(csv, TABLE, shallow=False)
        for name in GENERATED:
            assert filecmp.cmp(os.path.join(folder, name), os.path.join(RTL, name), shallow=False), name


def test_bad_tables_fail():
    assert len(BAD_TABLES) >= 3
    for table in BAD_TABLES:
        result = run_checker(table)
        assert result.returncode != 0, f"{table} passed the checker"


def test_departing_pair_at_last_beat():
    result = run_checker(os.path.join(REPOSITORY, "tests", "cases", "bad_access_tables",
                                      "collision_beat254.csv"))
    assert "beat 254" in result.stdout and "departing read" in result.stdout, result.stdout


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, test in sorted(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            test()
            passed += 1
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
