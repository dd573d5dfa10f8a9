# bad hand-off views for the self-test of scripts/check_views.py, written at
# run time from the views under test; the gds, netlists and parasitics are
# linked, not copied
import re
import sys
from pathlib import Path

views = Path(sys.argv[1])
case = Path(sys.argv[2])
case.mkdir(parents=True, exist_ok=True)
for name in ["washboard_tts.gds", "washboard_tts.v", "washboard_tts.pwr.v"]:
    link = case / name
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to((views / name).resolve())

# a west test pin moved to the south edge, and an input without its antenna area
lef = (views / "washboard_tts.lef").read_text()
lef, moved = re.subn(r"(PIN scan_in\[0\]\n(?:.*\n)*?\s*LAYER )met3 ;\n\s*RECT [^;]*;",
                     r"\1met2 ;\n        RECT  100.0 0 100.14 0.485 ;", lef, count=1)
lef, dropped = re.subn(r"(PIN apb_pwrite\n(?:.*\n)*?)\s*ANTENNAGATEAREA [^;]*;\n", r"\1", lef, count=1)
if moved != 1 or dropped != 1:
    sys.exit("bad_views: the abstract did not have the expected pins")
(case / "washboard_tts.lef").write_text(lef)

# the setup constraint of one input half a nanosecond longer
model = "washboard_tts_func_ss_100C_1v60.lib"
text = (views / model).read_text()
pin = text.index('pin("apb_psel")')
setup = text.index("timing_type : setup_rising;", pin)
start = text.index('values("', setup) + len('values("')
end = text.index('")', start)
value = float(text[start:end])
text = text[:start] + f"{value + 0.5:.5f}" + text[end:]
(case / model).write_text(text)

# an early model that is the late one, so the outputs' hold takes late delays
late = (views / model).read_text()
early, renamed = re.subn(r"^library \((\S+)\)", r"library (\1_early)", late, count=1, flags=re.MULTILINE)
if renamed != 1:
    sys.exit("bad_views: the model has no library name")
# the case folder may hold links into the views, which must not be written through
early_path = case / model.replace(".lib", "_early.lib")
early_path.unlink(missing_ok=True)
early_path.write_text(early)
print(f"bad_views: scan_in[0] moved south, apb_pwrite without antenna area, apb_psel setup {value} -> {value + 0.5:.5f} ns, "
      "late clock-to-output in the early model")
