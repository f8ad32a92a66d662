#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vlane.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

struct Broadcast {
  int generation;
  std::vector<uint64_t> beats;
};

struct Candidate {
  int number;
  int generation;
  int chroma_422;
  uint32_t mask;
  int tag;
  std::vector<uint16_t> coefficients;
  std::vector<int> costs;
  std::vector<int> saturated;
};

enum EventKind { BROADCAST, CANDIDATE, FORMAT };

struct Event {
  EventKind kind;
  Broadcast broadcast;
  int candidate;
  int chroma_422;
};

struct Expected {
  int candidate;
  int block;
  int cost;
  int saturated;
  int tag;
  bool last;
};

static void fail_usage() {
  std::fprintf(stderr,
               "usage: lane_tb TABLES VECTORS [--seed N] [--no-stall] [--timeout CLOCKS] "
               "[--ignore-interlock] [--min-throughput RATE] [--reset-every CLOCKS] "
               "[--coverage FILE]\n");
  std::exit(2);
}

static std::vector<uint64_t> read_tables(const char *path) {
  std::ifstream input(path);
  if (!input) {
    std::fprintf(stderr, "cannot open %s\n", path);
    std::exit(2);
  }
  std::vector<uint64_t> words;
  std::string line;
  while (std::getline(input, line))
    if (!line.empty() && line[0] != '#') words.push_back(std::stoull(line, nullptr, 16));
  if (words.size() != 64) {
    std::fprintf(stderr, "%s: 64 table words expected, got %zu\n", path, words.size());
    std::exit(2);
  }
  return words;
}

static void read_vectors(const char *path, std::vector<Event> &events,
                         std::vector<Candidate> &candidates) {
  std::ifstream input(path);
  if (!input) {
    std::fprintf(stderr, "cannot open %s\n", path);
    std::exit(2);
  }
  std::string line;
  int chroma_422 = 0;
  while (std::getline(input, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string kind;
    fields >> kind;
    if (kind == "f") {
      if (!(fields >> chroma_422) || (chroma_422 != 0 && chroma_422 != 1)) {
        std::fprintf(stderr, "%s: bad format line '%s'\n", path, line.c_str());
        std::exit(2);
      }
      events.push_back(Event{FORMAT, {}, -1, chroma_422});
    } else if (kind == "b") {
      Event event{BROADCAST, {}, -1, 0};
      fields >> event.broadcast.generation;
      std::string word;
      while (fields >> word) event.broadcast.beats.push_back(std::stoull(word, nullptr, 16));
      if (event.broadcast.beats.size() != 41) {
        std::fprintf(stderr, "%s: broadcast needs 41 beats\n", path);
        std::exit(2);
      }
      events.push_back(event);
    } else if (kind == "c") {
      Candidate candidate;
      std::string mask, tag;
      size_t count;
      fields >> candidate.number >> candidate.generation >> mask >> tag >> count;
      candidate.mask = std::stoul(mask, nullptr, 16);
      candidate.tag = std::stoi(tag, nullptr, 16);
      candidate.chroma_422 = chroma_422;
      candidates.push_back(candidate);
      events.push_back(Event{CANDIDATE, {}, int(candidates.size() - 1), chroma_422});
      (void)count;
    } else if (kind == "d") {
      std::string word;
      while (fields >> word)
        candidates.back().coefficients.push_back(uint16_t(std::stoul(word, nullptr, 16)));
    } else if (kind == "e") {
      size_t count;
      fields >> count;
      for (size_t block = 0; block < count; block++) {
        std::string cost;
        int saturated;
        fields >> cost >> saturated;
        candidates.back().costs.push_back(std::stoi(cost, nullptr, 16));
        candidates.back().saturated.push_back(saturated);
      }
    } else {
      std::fprintf(stderr, "%s: unknown line '%s'\n", path, line.c_str());
      std::exit(2);
    }
  }
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 3) fail_usage();
  const char *tables_path = argv[1];
  const char *vectors_path = argv[2];
  unsigned seed = 1;
  bool stall = true;
  bool interlock = true;
  double min_throughput = 0.0;
  const char *coverage_path = "coverage.dat";
  long reset_every = 0;
  long timeout = 20000;
  long unexpected_results = 0;
  for (int index = 3; index < argc; index++) {
    if (!std::strcmp(argv[index], "--seed") && index + 1 < argc)
      seed = std::strtoul(argv[++index], nullptr, 0);
    else if (!std::strcmp(argv[index], "--no-stall"))
      stall = false;
    else if (!std::strcmp(argv[index], "--min-throughput") && index + 1 < argc)
      min_throughput = std::strtod(argv[++index], nullptr);
    else if (!std::strcmp(argv[index], "--reset-every") && index + 1 < argc)
      reset_every = std::strtol(argv[++index], nullptr, 0);
    else if (!std::strcmp(argv[index], "--coverage") && index + 1 < argc)
      coverage_path = argv[++index];
    else if (!std::strcmp(argv[index], "--ignore-interlock"))
      interlock = false;
    else if (!std::strcmp(argv[index], "--timeout") && index + 1 < argc)
      timeout = std::strtol(argv[++index], nullptr, 0);
    else if (argv[index][0] != '+')
      fail_usage();
  }

  std::vector<uint64_t> tables = read_tables(tables_path);
  std::vector<Event> events;
  std::vector<Candidate> candidates;
  read_vectors(vectors_path, events, candidates);

  std::mt19937 random(seed);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);

  Vlane *lane = new Vlane;
  long clock_count = 0;
  auto tick = [&]() {
    lane->clock = 1;
    lane->eval();
    lane->clock = 0;
    lane->eval();
    clock_count++;
  };

  // reset
  lane->clock = 0;
  lane->reset_n = 0;
  lane->start_valid = 0;
  lane->coef_valid = 0;
  lane->broadcast_valid = 0;
  lane->table_write = 0;
  lane->cost_ready = 0;
  lane->chroma_422 = 0;
  lane->eval();
  for (int index = 0; index < 4; index++) tick();
  lane->reset_n = 1;
  tick();

  // tables, written while idle
  for (int address = 0; address < 64; address++) {
    lane->table_write = 1;
    lane->table_address = address;
    lane->table_data = tables[address];
    tick();
  }
  lane->table_write = 0;

  std::deque<Expected> expected;
  std::vector<int> failures(candidates.size(), 0);
  std::vector<int> received(candidates.size(), 0);
  std::vector<bool> dropped(candidates.size(), false);
  long resets = 0;
  long reset_left = 0;
  long next_reset = reset_every;

  size_t event_index = 0;
  int broadcast_beat = -1;
  const Broadcast *broadcast = nullptr;
  size_t coefficient_candidate = 0;
  size_t coefficient_index = 0;
  size_t started = 0;
  long idle = 0;
  long coefficient_hold = 0;
  long result_hold = 0;
  long first_coefficient = -1;
  long last_coefficient = -1;
  long last_result = -1;
  long coefficients_sent = 0;
  long format_changes = 0;
  int mismatches_printed = 0;
  bool timed_out = false;

  while (true) {
    bool all_sent = event_index == events.size() && broadcast == nullptr &&
                    coefficient_candidate == candidates.size();
    if (all_sent && expected.empty()) break;

    // reset in mid-traffic, never inside a broadcast; the candidates in the lane are dropped
    if (reset_every && clock_count >= next_reset && broadcast == nullptr && reset_left == 0) {
      reset_left = 3;
      next_reset = clock_count + reset_every;
      resets++;
      for (const Expected &entry : expected) dropped[entry.candidate] = true;
      expected.clear();
      coefficient_candidate = started;
      coefficient_index = 0;
    }
    lane->reset_n = reset_left == 0;

    // format change, only while the lane is idle
    bool format_changed = false;
    if (broadcast == nullptr && event_index < events.size() && events[event_index].kind == FORMAT &&
        expected.empty() && coefficient_candidate == started && !lane->busy && reset_left == 0) {
      lane->chroma_422 = events[event_index].chroma_422;
      event_index++;
      format_changes++;
      format_changed = true;
    }

    // broadcast and start
    lane->broadcast_valid = 0;
    lane->start_valid = 0;
    if (broadcast == nullptr && event_index < events.size() && events[event_index].kind == BROADCAST) {
      const Broadcast &next = events[event_index].broadcast;
      if (!interlock || !((lane->generation_busy >> next.generation) & 1)) {
        broadcast = &next;
        broadcast_beat = 0;
        event_index++;
      }
    }
    if (broadcast != nullptr) {
      lane->broadcast_valid = 1;
      lane->broadcast_generation = broadcast->generation;
      lane->broadcast_beat = broadcast_beat;
      lane->broadcast_data = broadcast->beats[broadcast_beat];
    } else if (event_index < events.size() && events[event_index].kind == CANDIDATE) {
      const Candidate &candidate = candidates[events[event_index].candidate];
      lane->start_valid = 1;
      lane->start_candidate = candidate.number;
      lane->start_generation = candidate.generation;
      lane->start_block_mask = candidate.mask;
      lane->start_tag = candidate.tag;
    }

    // random gaps and occasional long holds on both streams
    if (stall) {
      if (coefficient_hold == 0 && uniform(random) < 0.002) coefficient_hold = 50 + random() % 500;
      if (result_hold == 0 && uniform(random) < 0.002) result_hold = 50 + random() % 1000;
    }

    // coefficients of started candidates only
    bool offer = coefficient_candidate < started &&
                 (!stall || (coefficient_hold == 0 && uniform(random) < 0.8));
    if (coefficient_hold > 0) coefficient_hold--;
    lane->coef_valid = offer;
    if (offer)
      lane->coef_data = candidates[coefficient_candidate].coefficients[coefficient_index];

    lane->cost_ready = !stall || (result_hold == 0 && uniform(random) < 0.7);
    if (result_hold > 0) result_hold--;
    lane->eval();

    if (reset_left > 0) {
      if (lane->start_ready || lane->coef_ready || lane->cost_valid) {
        std::printf("port open during reset at clock %ld\n", clock_count);
        failures.push_back(1);
      }
      tick();
      reset_left--;
      continue;
    }

    bool progress = format_changed;
    bool start_taken = lane->start_valid && lane->start_ready;
    bool coefficient_taken = lane->coef_valid && lane->coef_ready;

    if (lane->cost_valid && lane->cost_ready) {
      progress = true;
      last_result = clock_count;
      if (expected.empty()) {
        if (unexpected_results++ < 20)
          std::printf("unexpected result: block %d tag %03x\n", lane->cost_block, lane->cost_tag);
        failures.push_back(1);
        if (unexpected_results > 1000) {
          std::printf("stopped after %ld unexpected results\n", unexpected_results);
          timed_out = true;
          break;
        }
      } else {
        Expected want = expected.front();
        expected.pop_front();
        received[want.candidate]++;
        bool good = lane->cost_block == want.block && lane->cost_value == want.cost &&
                    lane->cost_saturated == want.saturated && lane->cost_tag == want.tag &&
                    bool(lane->cost_last) == want.last;
        if (!good) {
          failures[want.candidate]++;
          if (mismatches_printed++ < 20)
            std::printf("mismatch candidate %d (number %d, %s, tag %03x) block %d: got block %d cost %04x "
                        "saturated %d tag %03x last %d, expected cost %04x saturated %d last %d\n",
                        want.candidate, candidates[want.candidate].number,
                        candidates[want.candidate].chroma_422 ? "4:2:2" : "4:2:0", want.tag, want.block,
                        lane->cost_block, lane->cost_value, lane->cost_saturated, lane->cost_tag,
                        lane->cost_last, want.cost, want.saturated, want.last);
        }
      }
    }

    tick();

    if (broadcast != nullptr) {
      progress = true;
      if (++broadcast_beat == 41) broadcast = nullptr;
    }
    if (start_taken) {
      progress = true;
      const Candidate &candidate = candidates[events[event_index].candidate];
      for (size_t block = 0; block < candidate.costs.size(); block++)
        expected.push_back(Expected{events[event_index].candidate, int(block), candidate.costs[block],
                                    candidate.saturated[block], candidate.tag,
                                    block + 1 == candidate.costs.size()});
      event_index++;
      started++;
    }
    if (coefficient_taken) {
      progress = true;
      if (first_coefficient < 0) first_coefficient = clock_count;
      last_coefficient = clock_count;
      coefficients_sent++;
      if (++coefficient_index == candidates[coefficient_candidate].coefficients.size()) {
        coefficient_index = 0;
        coefficient_candidate++;
      }
    }

    idle = progress ? 0 : idle + 1;
    if (idle > timeout) {
      timed_out = true;
      std::printf("time-out after %ld clocks without progress at clock %ld\n", idle, clock_count);
      break;
    }
  }

  int passed = 0;
  int failed = 0;
  int dropped_count = 0;
  int format_passed[2] = {0, 0};
  int format_failed[2] = {0, 0};
  for (size_t index = 0; index < candidates.size(); index++) {
    bool complete = received[index] == int(candidates[index].costs.size());
    int format = candidates[index].chroma_422;
    if (dropped[index] && failures[index] == 0) {
      dropped_count++;
    } else if (failures[index] == 0 && complete) {
      passed++;
      format_passed[format]++;
    } else {
      failed++;
      format_failed[format]++;
    }
  }
  failed += int(failures.size() - candidates.size());

  bool slow = false;
  if (first_coefficient >= 0) {
    long span = last_coefficient - first_coefficient + 1;
    long total = last_result - first_coefficient + 1;
    double rate = double(coefficients_sent) / span;
    std::printf("throughput: %ld coefficients in %ld clocks, %.3f coefficients per clock "
                "(%.3f to the last result)\n",
                coefficients_sent, span, rate, double(coefficients_sent) / total);
    if (rate < min_throughput) {
      std::printf("throughput below %.3f coefficients per clock\n", min_throughput);
      slow = true;
    }
  } else if (min_throughput > 0.0) {
    slow = true;
  }
  if (timed_out) std::printf("%zu results missing\n", expected.size());
  if (resets) std::printf("%ld resets, %d candidates dropped by them\n", resets, dropped_count);
  if (format_changes || format_passed[1] || format_failed[1]) {
    std::printf("%ld format changes\n", format_changes);
    std::printf("4:2:0 candidates: %d passed, %d failed\n", format_passed[0], format_failed[0]);
    std::printf("4:2:2 candidates: %d passed, %d failed\n", format_passed[1], format_failed[1]);
  }
  std::printf("%d passed, %d failed\n", passed, failed);

  lane->final();
#if VM_COVERAGE
  Verilated::threadContextp()->coveragep()->write(coverage_path);
#endif
  delete lane;
  return failed == 0 && !timed_out && !slow ? 0 : 1;
}
