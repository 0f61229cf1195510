"""Streams a level's final DEF to GDS with the cells' and the partitions' layouts."""
import os
import subprocess
import sys

level, build = sys.argv[1], sys.argv[2]
flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")
level_dir = os.path.join(build, level)

partitions = {"dcmp_engine": ["dcmp_lane", "dcmp_decoder"]}.get(level, [])
srams = {"dcmp_lane": ["fakeram_256x64"], "dcmp_decoder": ["fakeram_256x64", "fakeram7_128x64"]}.get(level, [])
vt_tags = ["L", "R", "SL"]

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
lefs += [os.path.join(platform, "lef", f"{sram}.lef") for sram in srams]
lefs += [os.path.join(build, block, f"{block}.lef") for block in partitions]
gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in vt_tags]
gds += [os.path.join(build, block, "final.gds") for block in partitions]

# The technology file names its LEFs relative to the DEF's folder
tech = os.path.join(level_dir, "klayout.lyt")
subprocess.run([sys.executable, os.path.join(flow_home, "util", "generate_klayout_tech.py"),
                "--template", os.path.join(platform, "KLayout", "asap7.lyt"), "--output", tech,
                "--lef-files", *lefs, "--reference-dir", level_dir], check=True)

# The SRAMs ship without a layout and stay black boxes
environment = dict(os.environ, GDS_ALLOW_EMPTY="fakeram.*")
result = subprocess.run(["klayout", "-zz", "-rd", f"design_name={level}",
                         "-rd", f"in_def={os.path.join(level_dir, 'final.def')}",
                         "-rd", f"in_files={' '.join(gds)}", "-rd", "seal_file=",
                         "-rd", f"out_file={os.path.join(level_dir, 'final.gds')}",
                         "-rd", f"tech_file={tech}", "-rd", "layer_map=",
                         "-r", os.path.join(flow_home, "util", "def2stream.py")], env=environment)
sys.exit(result.returncode)
