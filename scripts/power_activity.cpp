// ============================================================================
// power_activity.cpp  Switching activity of the power windows
// ============================================================================

#include "Vpower_bench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

struct Window {
  std::string name;
  double      from_ns;
  double      to_ns;
  uint64_t    from_tick;
  uint64_t    to_tick;
};

static bool fail(const std::string& text) {
  std::printf("FAIL  %s\n", text.c_str());
  return false;
}

// ----------------------------------------------------------------------------
// Windows from +window=NAME:FROM_NS:TO_NS
// ----------------------------------------------------------------------------

static bool read_windows(int argc, char** argv, double ticks_per_ns, std::vector<Window>& windows,
                         std::string& folder) {
  for (int i = 1; i < argc; i++) {
    std::string word = argv[i];
    if (word.rfind("+activity_dir=", 0) == 0) {
      folder = word.substr(14);
      continue;
    }
    if (word.rfind("+window=", 0) != 0) continue;
    std::stringstream fields(word.substr(8));
    Window window;
    std::string from;
    std::string to;
    if (!std::getline(fields, window.name, ':') || !std::getline(fields, from, ':') ||
        !std::getline(fields, to, ':')) {
      return fail("unreadable window " + word);
    }
    try {
      window.from_ns = std::stod(from);
      window.to_ns   = std::stod(to);
    } catch (...) {
      return fail("unreadable window " + word);
    }
    if (!(window.to_ns > window.from_ns) || window.from_ns < 0.0) {
      return fail(window.name + ": the window " + from + " to " + to + " ns holds no time");
    }
    window.from_tick = std::llround(window.from_ns * ticks_per_ns);
    window.to_tick   = std::llround(window.to_ns * ticks_per_ns);
    windows.push_back(window);
  }
  if (windows.empty()) return fail("no +window=NAME:FROM_NS:TO_NS given");
  if (folder.empty()) return fail("no +activity_dir given");
  std::sort(windows.begin(), windows.end(),
            [](const Window& a, const Window& b) { return a.from_tick < b.from_tick; });
  for (size_t i = 1; i < windows.size(); i++) {
    if (windows[i].from_tick < windows[i - 1].to_tick) {
      return fail(windows[i].name + " overlaps " + windows[i - 1].name);
    }
  }
  return true;
}

// ----------------------------------------------------------------------------
// Counts of a closed file
// ----------------------------------------------------------------------------

// The writer counts DURATION and every T0 from time zero, not from the
// opening of the file, so both are set again to the window's length. It also
// counts a toggle for every net that is high when the file opens. A file
// opened and closed at the window's start holds exactly those toggles, and
// they are taken off the window's counts line by line.

static long long field(const std::string& line, const char* key) {
  size_t at = line.find(key);
  if (at == std::string::npos) return -1;
  return std::atoll(line.c_str() + at + std::string(key).size());
}

static std::string with_field(const std::string& line, const char* key, long long value) {
  size_t at  = line.find(key);
  size_t end = line.find(')', at);
  return line.substr(0, at) + key + std::to_string(value) + line.substr(end);
}

static bool correct_counts(const std::string& path, const std::string& start_path, uint64_t ticks) {
  std::ifstream input(path);
  std::ifstream start(start_path);
  if (!input) return fail("no activity file " + path);
  if (!start) return fail("no activity file " + start_path);
  std::ostringstream output;
  std::string line;
  std::string start_line;
  long long nets = 0;
  bool duration_seen = false;
  while (std::getline(input, line)) {
    if (!std::getline(start, start_line)) return fail(start_path + " ends before " + path);
    if (line.rfind("(DURATION ", 0) == 0) {
      output << "(DURATION " << ticks << ")\n";
      duration_seen = true;
      continue;
    }
    size_t t0 = line.find("(T0 ");
    if (t0 == std::string::npos) {
      if (line != start_line) return fail("the files differ in structure at: " + line);
      output << line << "\n";
      continue;
    }
    if (line.compare(0, t0, start_line, 0, t0) != 0) return fail("the files differ in nets at: " + line);
    long long high     = field(line, "(T1 ");
    long long unknown  = field(line, "(TX ");
    long long floating = field(line, "(TZ ");
    long long toggles  = field(line, "(TC ");
    long long opening  = field(start_line, "(TC ");
    if (high < 0 || unknown < 0 || floating < 0 || toggles < 0 || opening < 0) {
      return fail("unparsed line in " + path + ": " + line);
    }
    long long low = static_cast<long long>(ticks) - high - unknown - floating;
    if (low < 0 || opening > 1 || toggles < opening) {
      return fail("counts that the window cannot hold in " + path + ": " + line);
    }
    line = with_field(line, "(T0 ", low);
    line = with_field(line, "(TC ", toggles - opening);
    output << line << "\n";
    nets++;
  }
  if (!duration_seen) return fail("no DURATION in " + path);
  std::ofstream rewrite(path);
  rewrite << output.str();
  std::remove(start_path.c_str());
  std::printf("INFO  %s: %lld nets over %llu ticks\n", path.c_str(), nets,
              static_cast<unsigned long long>(ticks));
  return true;
}

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vpower_bench>(context.get());

  double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  std::vector<Window> windows;
  std::string folder;
  if (!read_windows(argc, argv, ticks_per_ns, windows, folder)) return 1;

  auto saif = std::make_unique<VerilatedSaifC>();
  bench->trace(saif.get(), 99);

  size_t next = 0;
  bool   open = false;
  bool   good = true;
  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();

    // Changes at the opening time belong to the cycle before the window
    if (open) {
      saif->dump(now);
      if (now >= windows[next].to_tick) {
        saif->close();
        open = false;
        std::string path = folder + "/" + windows[next].name + ".saif";
        good = correct_counts(path, path + ".start", windows[next].to_tick - windows[next].from_tick) && good;
        std::printf("INFO  %s: closed at %0.3f ns\n", windows[next].name.c_str(), now / ticks_per_ns);
        next++;
      }
    }
    if (!open && next < windows.size() && now >= windows[next].from_tick) {
      if (now > windows[next].from_tick) {
        fail(windows[next].name + ": the run passed its start without stopping there");
        return 1;
      }
      std::string path = folder + "/" + windows[next].name + ".saif";
      saif->open((path + ".start").c_str());
      saif->dump(now);
      saif->close();
      saif->open(path.c_str());
      saif->dump(now);
      open = true;
      std::printf("INFO  %s: opened at %0.3f ns\n", windows[next].name.c_str(), now / ticks_per_ns);
    }

    if (!bench->eventsPending()) break;
    uint64_t step = bench->nextTimeSlot();
    if (next < windows.size()) {
      uint64_t bound = open ? windows[next].to_tick : windows[next].from_tick;
      if (bound > now && bound < step) step = bound;
    }
    context->time(step);
  }
  bench->final();

  if (next < windows.size()) {
    fail(windows[next].name + ": the run ended at " + std::to_string(context->time() / ticks_per_ns) +
         " ns, before the window closed");
    return 1;
  }
  if (!context->gotFinish()) {
    fail("the run ran out of events before $finish");
    return 1;
  }
  return good ? 0 : 1;
}
