import argparse
import json
import os
import shutil

parser = argparse.ArgumentParser(description="Copy sign-off's DRC output with one fault planted.")
parser.add_argument("signoff", help="sign-off output folder of the design")
parser.add_argument("fault", choices=("truncated_lyrdb", "no_deck", "bad_marker"))
parser.add_argument("output")
arguments = parser.parse_args()

shutil.rmtree(arguments.output, ignore_errors=True)
os.makedirs(os.path.join(arguments.output, "drc"))
source = os.path.join(arguments.signoff, "drc")
for name in os.listdir(source):
    os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(arguments.output, "drc", name))

with open(os.path.join(arguments.signoff, "report.json")) as stream:
    report = json.load(stream)
if arguments.fault == "no_deck":
    del report["checks"]["drc"]
with open(os.path.join(arguments.output, "report.json"), "w") as stream:
    json.dump(report, stream)

# a copy of window 3 takes the place of its link
if arguments.fault in ("truncated_lyrdb", "bad_marker"):
    path = os.path.join(arguments.output, "drc", "window3.lyrdb")
    with open(path) as stream:
        text = stream.read()
    os.remove(path)
    if arguments.fault == "truncated_lyrdb":
        text = text[: len(text) // 2]
    else:
        start = text.index("<value>", text.index("<items>")) + len("<value>")
        text = text[:start] + "polygon: (84.531,57.231;84.531" + text[text.index("</value>", start):]
    with open(path, "w") as stream:
        stream.write(text)
print(f"{arguments.fault} planted in {arguments.output}")
