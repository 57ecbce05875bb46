import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_tools.sh"


def run(*args, **environment):
    result = subprocess.run([str(SCRIPT), *args], capture_output=True, text=True, cwd=ROOT, timeout=300,
                            env=dict(os.environ, **environment))
    output = result.stdout + result.stderr
    return result.returncode, output, [line for line in output.splitlines() if line.startswith("missing ")]


def path_without(tool, folder):
    """PATH in which each folder that holds tool is replaced by links to everything else in it."""
    entries = []
    for number, entry in enumerate(os.environ["PATH"].split(os.pathsep)):
        directory = Path(entry)
        if not (directory / tool).exists():
            entries.append(entry)
            continue
        copy = folder / f"path{number}"
        copy.mkdir()
        for item in directory.iterdir():
            if item.name != tool:
                (copy / item.name).symlink_to(item)
        entries.append(str(copy))
    return os.pathsep.join(entries)


def test_passes_with_every_tool_installed():
    status, output, missing = run()
    assert status == 0, output
    assert missing == []
    assert "PASS tools" in output


# MISSING COMMANDS

@pytest.mark.parametrize("tool", ["openroad", "klayout"])
def test_fails_on_a_command_missing_from_the_path(tmp_path, tool):
    status, output, missing = run(PATH=path_without(tool, tmp_path))
    assert status == 1, output
    assert missing == [f"missing command {tool}"]
    assert "FAIL tools: 1 missing" in output


def test_fails_on_a_listed_command_that_is_not_installed():
    status, output, missing = run("drongo-absent-tool")
    assert status == 1, output
    assert missing == ["missing command drongo-absent-tool"]


# MISSING PYTHON MODULES
# A package of the same name that cannot be imported hides the installed one.

def test_fails_on_a_module_that_does_not_import(tmp_path):
    package = tmp_path / "shadow" / "klayout"
    package.mkdir(parents=True)
    (package / "__init__.py").write_text("raise ImportError('hidden by the test')\n")
    status, output, missing = run(PYTHONPATH=str(tmp_path / "shadow"))
    assert status == 1, output
    assert "missing module klayout.db in python3" in missing
    if os.environ.get("PYTHON_EXE"):
        assert f"missing module klayout.db in {os.environ['PYTHON_EXE']}" in missing
    assert not any(line.startswith("missing command") for line in missing)


def test_fails_on_a_missing_layout_interpreter(tmp_path):
    python = tmp_path / "absent" / "python3"
    status, output, missing = run(PYTHON_EXE=str(python))
    assert status == 1, output
    assert missing == [f"missing interpreter {python}"]
