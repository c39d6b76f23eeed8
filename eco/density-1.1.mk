# Layer density of the ECO layouts

# Kept as the record of the earlier releases. It runs at commit 5da04d2, where rtl/ holds release 1.0, eco/ the
# patches of release 1.1, and mk/ this file.

DENSITY_LEVELS := port_partition belukha_fce
DENSITY_THREADS := 4
DENSITY_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

.PHONY: density

# Summary of one run: OUT NAME LAYER...
define density_summary
import json, re, sys
from pathlib import Path
from xml.etree import ElementTree

out, name, layers = Path(sys.argv[1]), sys.argv[2], sys.argv[3:]
failed = False


def say(text):
    print(f"density: {name}: {text}")


# read the DRC result
try:
    report = json.loads((out / "report.json").read_text())
    drc = report["checks"]["drc"]
except (OSError, ValueError, KeyError) as error:
    say(f"FAIL, no DRC result in {out / 'report.json'} ({type(error).__name__}: {error})")
    sys.exit(1)
items = {item["name"]: item for item in drc.get("items", [])}
if "density" not in items.get("deck", {}).get("text", ""):
    say("the run does not say that it ran the density deck")
    failed = True

# print each layer against its window
log = out / "drc" / "density.log"
text = log.read_text(errors="replace") if log.is_file() else ""
area = re.findall(r"Total Area += ([\d.]+) um", text)
say(f"measured over {area[-1]} um2" if area else f"no total area in {log}")
failed |= not area
for layer in layers:
    found = re.findall(rf": {layer} +Density % = +([\d.]+)% +\[(.*)\]", text)
    if found:
        density, window = found[-1]
        say(f"{layer:10} {float(density):6.2f}%  [{' '.join(window.split())}]")
    else:
        say(f"no density line for {layer} in {log}")
        failed = True

# take the density rules from the deck's own report
try:
    categories = ElementTree.parse(out / "drc" / "density.lyrdb").getroot().iterfind(".//categories/category")
    density_rules = {category.findtext("name", "").strip("'\"") for category in categories}
except (OSError, ElementTree.ParseError) as error:
    say(f"no readable density report ({error})")
    density_rules, failed = set(), True

# list what the run failed
broken = []
for item in items.values():
    if item["status"] == "pass":
        continue
    rule = item["name"].removeprefix("rule/")
    kind = "density rule" if rule in density_rules else "DRC item"
    say(f"{kind} {rule} {item['status']}: {item.get('text', '')}")
    broken.append(rule)
if drc.get("status") != "pass" and not broken:
    say(f"the DRC check is {drc.get('status')} with no failed item")
    failed = True

say(f"DRC {drc.get('status')} in {drc.get('seconds', 0):.0f} s, verdict {report.get('verdict')}")
if broken or failed:
    say("FAIL" + (f", broken: {' '.join(broken)}" if broken else ""))
    sys.exit(1)
say("PASS")
endef
export density_summary

# Run sign-off's DRC with the kit's density deck on each ECO configuration in turn, print each layer against its
# window, and fail on any broken rule or a missing report or line. Neither layout carries fill yet.
density: eco-views
	@status=0; \
	for level in $(DENSITY_LEVELS); do \
	  out=$(BUILD)/signoff/density_$${level}_eco; \
	  echo "density: $${level}_eco, sign-off DRC with density rules, logs in $$out"; \
	  rm -rf $$out; \
	  code=0; \
	  signoff run signoff/$${level}_eco.toml -D density=on --only drc -j $(DENSITY_THREADS) --out $$out || code=$$?; \
	  if [ $$code -gt 1 ]; then echo "density: $${level}_eco: sign-off stopped with exit code $$code"; status=1; fi; \
	  $(PYTHON_EXE) -c "$$density_summary" $$out $${level}_eco $(DENSITY_LAYERS) || status=1; \
	done; \
	exit $$status
