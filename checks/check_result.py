import os
import re
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


# ARGUMENTS
def add_outputs(parser, name, work):
    parser.add_argument("--work", default=str(work))
    parser.add_argument("--result", default=os.path.join(ROOT, "build", "checks", f"{name}.txt"))


# OPENROAD
def openroad(name, variables, report, log, threads=1, timeout=900, corner=""):
    """Run checks/NAME.tcl with the variables in its environment. The script must leave the report behind."""
    if os.path.exists(report):
        os.remove(report)
    where = f" at {corner}" if corner else ""
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), os.path.join(ROOT, "checks", f"{name}.tcl")]
    try:
        run = subprocess.run(command, env=dict(os.environ, **variables), capture_output=True, text=True,
                             timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad did not run{where}: {error}")
    with open(log, "w") as output:
        output.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(report):
        lines = (run.stdout + run.stderr).splitlines()
        message = next((line for line in reversed(lines) if "rror" in line or "ERROR" in line), "no error line")
        raise CheckError(f"openroad failed{where} with code {run.returncode}: {message}")


def report_text(name, odb, report, work, verb="read"):
    """The report of checks/NAME.tcl, run on a database or read from a file, and a line naming its source."""
    if not odb:
        return open(report).read(), f"report {report}"
    if not os.path.exists(odb):
        raise CheckError(f"no database {odb}")
    start = time.time()
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, f"{name}.rpt")
    variables = {f"{name.upper()}_ODB": odb, f"{name.upper()}_REPORT": path}
    openroad(name, variables, path, os.path.join(work, f"{name}.log"))
    return open(path).read(), f"database {odb}, {verb} in {time.time() - start:.0f} s"


# SIMULATOR
def require_icarus():
    """The simulations were written against Icarus 13. Icarus 12 failed 8 of the 12 windows of the capture run."""
    try:
        run = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"iverilog did not run: {error}")
    found = re.search(r"version (\d+)", run.stdout + run.stderr)
    if not found or int(found.group(1)) < 13:
        raise CheckError(f"Icarus 13 or later is needed, found: {(run.stdout + run.stderr).splitlines()[:1]}")


# RESULT
def explain(error):
    if isinstance(error, CheckError):
        return str(error)
    if isinstance(error, subprocess.TimeoutExpired):
        return f"{error.cmd[0]} timed out after {error.timeout} s"
    return f"crash: {type(error).__name__}: {error}"


def finish(result, name, lines, figure, failures):
    """Write and print the lines and the verdict, and return the exit code."""
    verdict = f"FAIL {name} {figure} {'; '.join(failures)}" if failures else f"PASS {name} {figure}"
    os.makedirs(os.path.dirname(os.path.abspath(result)), exist_ok=True)
    with open(result, "w") as output:
        output.write("\n".join(lines + [verdict]) + "\n")
    print("\n".join(lines + [verdict]))
    return 1 if failures else 0
