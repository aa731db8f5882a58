// Bit-parallel stuck-at fault simulator for the capture model written by scripts/fault_coverage

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using u64 = uint64_t;

struct Val {
  u64 one;
  u64 zero;
};

static inline bool same(const Val &a, const Val &b) { return a.one == b.one && a.zero == b.zero; }

// Function programs run on a small stack. Negative codes are operators, the others input indices.
enum { OP_NOT = -1, OP_AND = -2, OP_OR = -3, OP_XOR = -4, OP_ZERO = -5, OP_ONE = -6 };

struct Func {
  std::vector<int> ops;
};

struct Cell {
  int in_begin, nin;
  int out_begin, nout;
};

struct Fault {
  int cell;
  int pin;
  int value;
};

static int num_nets = 0;
static std::vector<Func> funcs;
static std::vector<Cell> cells;
static std::vector<int> cell_inputs;
static std::vector<int> cell_outputs;
static std::vector<int> cell_output_funcs;
static std::vector<int> net_driver;
static std::vector<int> load_begin, load_cells;
static std::vector<int> cell_level;
static std::vector<int> order;
static int max_level = 0;
static std::vector<int> sources;
static std::vector<std::string> source_kinds;
static std::vector<unsigned char> observe_mask;
static std::vector<Fault> faults;

static int mode = 0;
static unsigned char mode_bit = 1;
static int threads = 1;

[[noreturn]] static void die(const std::string &message) {
  std::printf("error %s\n", message.c_str());
  std::fflush(stdout);
  std::exit(2);
}

static inline Val eval(const Func &func, const Val *in) {
  Val stack[32];
  int top = 0;
  for (int op : func.ops) {
    if (op >= 0) {
      stack[top++] = in[op];
    } else if (op == OP_NOT) {
      std::swap(stack[top - 1].one, stack[top - 1].zero);
    } else if (op == OP_AND) {
      Val b = stack[--top];
      Val &a = stack[top - 1];
      a.one &= b.one;
      a.zero |= b.zero;
    } else if (op == OP_OR) {
      Val b = stack[--top];
      Val &a = stack[top - 1];
      a.one |= b.one;
      a.zero &= b.zero;
    } else if (op == OP_XOR) {
      Val b = stack[--top];
      Val &a = stack[top - 1];
      Val r{(a.one & b.zero) | (a.zero & b.one), (a.zero & b.zero) | (a.one & b.one)};
      a = r;
    } else if (op == OP_ZERO) {
      stack[top++] = Val{0, ~0ULL};
    } else {
      stack[top++] = Val{~0ULL, 0};
    }
  }
  return stack[0];
}

// Model file

static void load_model(const char *path) {
  std::ifstream file(path);
  if (!file) die(std::string("cannot open ") + path);
  std::string word;
  std::vector<std::vector<int>> loads;
  while (file >> word) {
    if (word == "nets") {
      file >> num_nets;
      net_driver.assign(num_nets, -1);
      observe_mask.assign(num_nets, 0);
      loads.assign(num_nets, {});
    } else if (word == "func") {
      int count;
      file >> count;
      Func func;
      func.ops.resize(count);
      for (int &op : func.ops) file >> op;
      funcs.push_back(func);
    } else if (word == "cell") {
      Cell cell;
      int id = cells.size();
      file >> cell.nin;
      if (cell.nin > 32) die("cell with more than 32 inputs");
      cell.in_begin = cell_inputs.size();
      for (int i = 0; i < cell.nin; i++) {
        int net;
        file >> net;
        cell_inputs.push_back(net);
        loads[net].push_back(id);
      }
      file >> cell.nout;
      cell.out_begin = cell_outputs.size();
      for (int i = 0; i < cell.nout; i++) {
        int func, net;
        file >> func >> net;
        if (net_driver[net] != -1) die("net driven twice " + std::to_string(net));
        net_driver[net] = id;
        cell_outputs.push_back(net);
        cell_output_funcs.push_back(func);
      }
      cells.push_back(cell);
    } else if (word == "source") {
      int net;
      std::string kinds;
      file >> net >> kinds;
      if (net_driver[net] != -1) die("source net has a driver " + std::to_string(net));
      net_driver[net] = -2;
      sources.push_back(net);
      source_kinds.push_back(kinds);
    } else if (word == "observe") {
      int net, mask;
      file >> net >> mask;
      observe_mask[net] = mask;
    } else if (word == "fault") {
      Fault fault;
      file >> fault.cell >> fault.pin >> fault.value;
      faults.push_back(fault);
    } else if (word == "end") {
      break;
    } else {
      die("unknown model record " + word);
    }
  }
  for (int net = 0; net < num_nets; net++)
    if (net_driver[net] == -1) die("net without driver " + std::to_string(net));

  load_begin.assign(num_nets + 1, 0);
  for (int net = 0; net < num_nets; net++) load_begin[net + 1] = load_begin[net] + loads[net].size();
  load_cells.reserve(load_begin[num_nets]);
  for (auto &list : loads)
    for (int cell : list) load_cells.push_back(cell);

  // levelize
  std::vector<int> pending(cells.size());
  cell_level.assign(cells.size(), 0);
  std::vector<int> ready;
  for (size_t c = 0; c < cells.size(); c++) {
    pending[c] = cells[c].nin;
    if (pending[c] == 0) ready.push_back(c);
  }
  std::vector<int> net_level(num_nets, 0);
  for (int net : sources)
    for (int i = load_begin[net]; i < load_begin[net + 1]; i++)
      if (--pending[load_cells[i]] == 0) ready.push_back(load_cells[i]);
  while (!ready.empty()) {
    int c = ready.back();
    ready.pop_back();
    order.push_back(c);
    int level = 0;
    for (int i = 0; i < cells[c].nin; i++) level = std::max(level, net_level[cell_inputs[cells[c].in_begin + i]] + 1);
    cell_level[c] = level;
    max_level = std::max(max_level, level);
    for (int o = 0; o < cells[c].nout; o++) {
      int net = cell_outputs[cells[c].out_begin + o];
      net_level[net] = level;
      for (int i = load_begin[net]; i < load_begin[net + 1]; i++)
        if (--pending[load_cells[i]] == 0) ready.push_back(load_cells[i]);
    }
  }
  if (order.size() != cells.size()) die("combinational loop through " + std::to_string(cells.size() - order.size()) + " cells");
  std::stable_sort(order.begin(), order.end(), [](int a, int b) { return cell_level[a] < cell_level[b]; });
}

// Good machine

static inline u64 mix(u64 x) {
  x += 0x9e3779b97f4a7c15ULL;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ULL;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebULL;
  return x ^ (x >> 31);
}

static void apply_sources(std::vector<Val> &good, u64 seed, u64 word, const std::vector<u64> *given) {
  for (size_t s = 0; s < sources.size(); s++) {
    char kind = source_kinds[s][mode];
    Val v;
    if (kind == 'R') {
      u64 bits = given ? (*given)[s] : mix(seed * 0x100000001b3ULL ^ mix(word * 1000003ULL + s));
      v = Val{bits, ~bits};
    } else if (kind == '0') {
      v = Val{0, ~0ULL};
    } else if (kind == '1') {
      v = Val{~0ULL, 0};
    } else {
      v = Val{0, 0};
    }
    good[sources[s]] = v;
  }
}

static void simulate_good(std::vector<Val> &good) {
  Val in[32];
  for (int c : order) {
    const Cell &cell = cells[c];
    for (int i = 0; i < cell.nin; i++) in[i] = good[cell_inputs[cell.in_begin + i]];
    for (int o = 0; o < cell.nout; o++)
      good[cell_outputs[cell.out_begin + o]] = eval(funcs[cell_output_funcs[cell.out_begin + o]], in);
  }
}

// Faulty machine, one per thread

struct Worker {
  std::vector<Val> faulty;
  std::vector<uint32_t> net_stamp;
  std::vector<uint32_t> cell_stamp;
  std::vector<std::vector<int>> buckets;
  uint32_t stamp = 0;

  Worker() : faulty(num_nets), net_stamp(num_nets, 0), cell_stamp(cells.size(), 0), buckets(max_level + 1) {}

  inline Val value(const std::vector<Val> &good, int net) const {
    return net_stamp[net] == stamp ? faulty[net] : good[net];
  }

  // changed net, its loads and its detection bits
  inline u64 change(const std::vector<Val> &good, int net, const Val &v, int &low) {
    faulty[net] = v;
    net_stamp[net] = stamp;
    u64 detect = 0;
    if (observe_mask[net] & mode_bit) {
      const Val &g = good[net];
      detect = (g.one & v.zero) | (g.zero & v.one);
    }
    for (int i = load_begin[net]; i < load_begin[net + 1]; i++) {
      int c = load_cells[i];
      if (cell_stamp[c] != stamp) {
        cell_stamp[c] = stamp;
        buckets[cell_level[c]].push_back(c);
        low = std::min(low, cell_level[c]);
      }
    }
    return detect;
  }

  u64 run(const std::vector<Val> &good, const Fault &fault) {
    if (++stamp == 0) {
      std::fill(net_stamp.begin(), net_stamp.end(), 0);
      std::fill(cell_stamp.begin(), cell_stamp.end(), 0);
      stamp = 1;
    }
    const Cell &site = cells[fault.cell];
    Val forced = fault.value ? Val{~0ULL, 0} : Val{0, ~0ULL};
    int low = max_level + 1;
    u64 detect = 0;
    cell_stamp[fault.cell] = stamp;
    if (fault.pin >= site.nin) {
      int net = cell_outputs[site.out_begin + fault.pin - site.nin];
      if (same(good[net], forced)) return 0;
      detect |= change(good, net, forced, low);
    } else {
      Val in[32];
      for (int i = 0; i < site.nin; i++) in[i] = good[cell_inputs[site.in_begin + i]];
      if (same(in[fault.pin], forced)) return 0;
      in[fault.pin] = forced;
      for (int o = 0; o < site.nout; o++) {
        int net = cell_outputs[site.out_begin + o];
        Val v = eval(funcs[cell_output_funcs[site.out_begin + o]], in);
        if (!same(v, good[net])) detect |= change(good, net, v, low);
      }
    }
    for (int level = low; level <= max_level && !detect; level++) {
      auto &bucket = buckets[level];
      for (size_t b = 0; b < bucket.size(); b++) {
        int c = bucket[b];
        const Cell &cell = cells[c];
        Val in[32];
        for (int i = 0; i < cell.nin; i++) in[i] = value(good, cell_inputs[cell.in_begin + i]);
        for (int o = 0; o < cell.nout; o++) {
          int net = cell_outputs[cell.out_begin + o];
          Val v = eval(funcs[cell_output_funcs[cell.out_begin + o]], in);
          if (!same(v, value(good, net))) detect |= change(good, net, v, low);
        }
        if (detect) break;
      }
    }
    for (int level = 0; level <= max_level; level++) buckets[level].clear();
    return detect;
  }

  // A net may differ unless both machines hold the same known value on it. Bit 0 alone is
  // read, because every bit holds the same pattern here.
  bool reaches(const std::vector<Val> &good, const Fault &fault) {
    if (++stamp == 0) {
      std::fill(net_stamp.begin(), net_stamp.end(), 0);
      std::fill(cell_stamp.begin(), cell_stamp.end(), 0);
      stamp = 1;
    }
    auto differs = [](const Val &a, const Val &b) { return !((a.one & b.one & 1) || (a.zero & b.zero & 1)); };
    const Cell &site = cells[fault.cell];
    Val forced = fault.value ? Val{~0ULL, 0} : Val{0, ~0ULL};
    int low = max_level + 1;
    bool seen = false;
    cell_stamp[fault.cell] = stamp;
    auto mark = [&](int net, const Val &v) {
      faulty[net] = v;
      net_stamp[net] = stamp;
      if (observe_mask[net] & mode_bit) seen = true;
      for (int i = load_begin[net]; i < load_begin[net + 1]; i++) {
        int c = load_cells[i];
        if (cell_stamp[c] != stamp) {
          cell_stamp[c] = stamp;
          buckets[cell_level[c]].push_back(c);
          low = std::min(low, cell_level[c]);
        }
      }
    };
    if (fault.pin >= site.nin) {
      int net = cell_outputs[site.out_begin + fault.pin - site.nin];
      if (differs(good[net], forced)) mark(net, forced);
    } else {
      Val in[32];
      for (int i = 0; i < site.nin; i++) in[i] = good[cell_inputs[site.in_begin + i]];
      if (differs(in[fault.pin], forced)) {
        in[fault.pin] = forced;
        for (int o = 0; o < site.nout; o++) {
          int net = cell_outputs[site.out_begin + o];
          Val v = eval(funcs[cell_output_funcs[site.out_begin + o]], in);
          if (differs(v, good[net])) mark(net, v);
        }
      }
    }
    for (int level = low; level <= max_level && !seen; level++) {
      auto &bucket = buckets[level];
      for (size_t b = 0; b < bucket.size() && !seen; b++) {
        int c = bucket[b];
        const Cell &cell = cells[c];
        Val in[32];
        for (int i = 0; i < cell.nin; i++) in[i] = value(good, cell_inputs[cell.in_begin + i]);
        for (int o = 0; o < cell.nout; o++) {
          int net = cell_outputs[cell.out_begin + o];
          Val v = eval(funcs[cell_output_funcs[cell.out_begin + o]], in);
          if (differs(v, good[net])) mark(net, v);
        }
      }
    }
    for (int level = 0; level <= max_level; level++) buckets[level].clear();
    return seen;
  }
};

static std::vector<Worker> workers;

// Simulates one word against the listed faults and returns the newly detected ones.
static std::vector<int> simulate_word(const std::vector<Val> &good, const std::vector<int> &targets,
                                      std::vector<unsigned char> &detected) {
  std::atomic<size_t> next{0};
  auto job = [&](int w) {
    Worker &worker = workers[w];
    for (;;) {
      size_t begin = next.fetch_add(256);
      if (begin >= targets.size()) break;
      size_t end = std::min(begin + 256, targets.size());
      for (size_t i = begin; i < end; i++) {
        int f = targets[i];
        if (detected[f]) continue;
        if (worker.run(good, faults[f])) detected[f] = 1;
      }
    }
  };
  std::vector<std::thread> pool;
  for (int w = 1; w < threads; w++) pool.emplace_back(job, w);
  job(0);
  for (auto &t : pool) t.join();
  std::vector<int> found;
  for (int f : targets)
    if (detected[f] == 1) {
      detected[f] = 2;
      found.push_back(f);
    }
  return found;
}

static std::vector<int> read_ids(const std::string &path) {
  std::ifstream file(path);
  if (!file) die("cannot open " + path);
  std::vector<int> ids;
  int id;
  while (file >> id) {
    if (id < 0 || id >= (int)faults.size()) die("fault id out of range");
    ids.push_back(id);
  }
  return ids;
}

// Commands

// random SEED MAX FLAT TARGETS OUT runs random words until FLAT patterns add nothing or MAX are spent
static void command_random(std::istringstream &args) {
  u64 seed;
  long max_patterns, flat_patterns;
  std::string targets_path, out_path;
  args >> seed >> max_patterns >> flat_patterns >> targets_path >> out_path;
  std::vector<int> targets = read_ids(targets_path);
  std::vector<unsigned char> detected(faults.size(), 0);
  std::vector<Val> good(num_nets);
  std::ofstream out(out_path);
  long patterns = 0, last_gain = 0, total = 0;
  for (u64 word = 0; patterns < max_patterns && !targets.empty(); word++) {
    apply_sources(good, seed, word, nullptr);
    simulate_good(good);
    std::vector<int> found = simulate_word(good, targets, detected);
    patterns += 64;
    if (!found.empty()) {
      last_gain = patterns;
      total += found.size();
      for (int f : found) out << "detect " << f << " " << patterns << "\n";
      targets.erase(std::remove_if(targets.begin(), targets.end(), [&](int f) { return detected[f] != 0; }),
                    targets.end());
    }
    if ((patterns & (patterns - 1)) == 0) out << "curve " << patterns << " " << total << "\n";
    if (patterns - last_gain >= flat_patterns) break;
  }
  out << "curve " << patterns << " " << total << "\n";
  out << "last_gain " << last_gain << "\n";
  out.close();
  std::printf("done %ld %ld\n", patterns, total);
  std::fflush(stdout);
}

// patterns FILE TARGETS OUT reads one line per source, with a 0 or 1 for each pattern
static void command_patterns(std::istringstream &args) {
  std::string pattern_path, targets_path, out_path;
  args >> pattern_path >> targets_path >> out_path;
  std::vector<int> targets = read_ids(targets_path);
  std::ifstream file(pattern_path);
  if (!file) die("cannot open " + pattern_path);
  std::vector<std::string> rows(sources.size());
  for (auto &row : rows) file >> row;
  size_t count = rows.empty() ? 0 : rows[0].size();
  std::vector<unsigned char> detected(faults.size(), 0);
  std::vector<Val> good(num_nets);
  std::ofstream out(out_path);
  long total = 0;
  for (size_t begin = 0; begin < count; begin += 64) {
    size_t width = std::min<size_t>(64, count - begin);
    std::vector<u64> given(sources.size(), 0);
    for (size_t s = 0; s < sources.size(); s++) {
      if (rows[s].size() != count) die("pattern rows differ in length");
      u64 bits = 0;
      for (size_t p = 0; p < width; p++)
        if (rows[s][begin + p] == '1') bits |= 1ULL << p;
      if (width < 64) bits |= (bits & 1) ? ~0ULL << width : 0;
      given[s] = bits;
    }
    apply_sources(good, 0, 0, &given);
    simulate_good(good);
    for (int f : simulate_word(good, targets, detected)) {
      out << "detect " << f << "\n";
      total++;
    }
    targets.erase(std::remove_if(targets.begin(), targets.end(), [&](int f) { return detected[f] != 0; }),
                  targets.end());
  }
  out.close();
  std::printf("done %zu %ld\n", count, total);
  std::fflush(stdout);
}

// untestable TARGETS OUT lists the faults that no pattern can detect in the current mode. Both
// machines are simulated once with every random source unknown.
static void command_untestable(std::istringstream &args) {
  std::string targets_path, out_path;
  args >> targets_path >> out_path;
  std::vector<int> targets = read_ids(targets_path);
  std::vector<Val> good(num_nets);
  std::vector<u64> given(sources.size(), 0);
  apply_sources(good, 0, 0, &given);
  for (size_t s = 0; s < sources.size(); s++)
    if (source_kinds[s][mode] == 'R') good[sources[s]] = Val{0, 0};
  simulate_good(good);
  std::vector<unsigned char> proved(faults.size(), 0);
  std::atomic<size_t> next{0};
  auto job = [&](int w) {
    Worker &worker = workers[w];
    for (;;) {
      size_t i = next.fetch_add(1);
      if (i >= targets.size()) break;
      if (!worker.reaches(good, faults[targets[i]])) proved[targets[i]] = 1;
    }
  };
  std::vector<std::thread> pool;
  for (int w = 1; w < threads; w++) pool.emplace_back(job, w);
  job(0);
  for (auto &t : pool) t.join();
  std::ofstream out(out_path);
  long total = 0;
  for (int f : targets)
    if (proved[f]) {
      out << "untestable " << f << "\n";
      total++;
    }
  out.close();
  std::printf("done %ld\n", total);
  std::fflush(stdout);
}

int main(int argc, char **argv) {
  if (argc < 2) die("usage: fault_coverage_sim MODEL [THREADS]");
  if (argc > 2) threads = std::max(1, std::atoi(argv[2]));
  load_model(argv[1]);
  for (int w = 0; w < threads; w++) workers.emplace_back();
  std::printf("ready %zu %d %zu %d\n", cells.size(), num_nets, faults.size(), max_level);
  std::fflush(stdout);
  std::string line;
  while (std::getline(std::cin, line)) {
    std::istringstream args(line);
    std::string command;
    args >> command;
    if (command == "mode") {
      args >> mode;
      if (mode < 0 || mode > 7) die("bad mode");
      mode_bit = 1 << mode;
      std::printf("done\n");
      std::fflush(stdout);
    } else if (command == "random") {
      command_random(args);
    } else if (command == "patterns") {
      command_patterns(args);
    } else if (command == "untestable") {
      command_untestable(args);
    } else if (command == "quit") {
      break;
    } else {
      die("unknown command " + command);
    }
  }
  return 0;
}
