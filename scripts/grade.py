import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GRADES = ("850mhz", "1ghz")
GRADE_SCRIPT = "constraints/grade.tcl"


class GradeError(Exception):
    pass


def periods(grade):
    """core_clk and ctl_clk periods in ps of a speed grade, as constraints/grade.tcl sets them."""
    script = ('set cabac_grade {%s}\n'
              'if {[catch {source %s} message]} { puts stderr $message; exit 1 }\n'
              'puts "$core_period $ctl_period"\n') % (grade, GRADE_SCRIPT)
    environment = {name: value for name, value in os.environ.items() if name != "CABAC_GRADE"}
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, env=environment)
    words = result.stdout.split()
    if result.returncode != 0 or len(words) != 2:
        raise GradeError("%s gives no periods for grade %s: %s" % (GRADE_SCRIPT, grade, result.stderr.strip()))
    return {"core_clk": float(words[0]), "ctl_clk": float(words[1])}


def sources_grade(sdc_text):
    """Whether a mode's SDC takes its periods from the grade script."""
    return any(line.strip() == "source $constraints_dir/grade.tcl" for line in sdc_text.splitlines())
