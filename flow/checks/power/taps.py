import sys
import tomllib

config, net, volts, size = sys.argv[1:5]
with open(config, "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"][net]
for layer, x, y in sources:
    print(f"{x},{y},{size},{volts}")
