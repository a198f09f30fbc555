"""Tests of the content stamp: rewritten on a content change only, and an
error on a missing input."""
import os
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(__file__), "content_stamp.py")


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)


def test_stamp_follows_content(tmp_path):
    source = tmp_path / "a.tcl"
    source.write_text("one\n")
    stamp = tmp_path / "stamps" / "stage.sha"
    assert run(str(stamp), str(source)).returncode == 0
    first = stamp.read_text()
    before = stamp.stat().st_mtime_ns
    time.sleep(0.01)
    os.utime(source)
    assert run(str(stamp), str(source)).returncode == 0
    assert stamp.stat().st_mtime_ns == before
    source.write_text("two\n")
    assert run(str(stamp), str(source)).returncode == 0
    assert stamp.read_text() != first


def test_missing_input_fails(tmp_path):
    result = run(str(tmp_path / "stage.sha"), str(tmp_path / "absent.tcl"))
    assert result.returncode == 1
    assert "missing input" in result.stderr
    assert not (tmp_path / "stage.sha").exists()
