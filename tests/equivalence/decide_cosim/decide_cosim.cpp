#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vdecide_cosim.h"
#include "verilated.h"

namespace {

const char *const output_names[] = {
    "live_take or report_take", "state_read_enable", "state_read_address", "state_write_enable",
    "state_write_address", "state_write_data", "swept", "link_valid", "link_data", "verdict_valid",
    "verdict_op", "verdict_tag", "verdict_address", "run_valid", "run_channel", "run_base", "run_mask",
    "run_line_b", "early_valid", "early_line", "early_address", "event_count"};
const int output_count = sizeof(output_names) / sizeof(output_names[0]);

const char *const branch_names[] = {
    "equal", "gap", "held", "notice", "drain", "failed_frame", "scan_gap",
    "equal_run", "gap_run", "held_run", "notice_run", "failed_frame_run", "scan_gap_run",
    "gap_256_or_more", "first_copy", "squash", "replacement", "overload", "withdraw", "park"};
const int branch_count = sizeof(branch_names) / sizeof(branch_names[0]);

const uint32_t WIN_HOLD = 1;

// splitmix64, so a seed gives the same run with any C++ library
class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed) {}

  uint64_t next() {
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }

  uint32_t word() { return static_cast<uint32_t>(next() >> 32); }
  uint32_t below(uint32_t n) { return static_cast<uint32_t>((next() >> 32) * n >> 32); }
  bool chance(double p) { return static_cast<double>(next() >> 11) * (1.0 / 9007199254740992.0) < p; }

  template <typename T>
  T pick(const std::vector<T> &values) { return values[below(static_cast<uint32_t>(values.size()))]; }

 private:
  uint64_t state_;
};

struct Record {
  uint32_t words[8];
  uint32_t tag;

  uint32_t channel() const { return (words[7] >> 16) & 63; }
  uint32_t seq() const { return (words[7] & 0xFFFF) << 16 | words[6] >> 16; }
  uint32_t slot() const { return channel() << 2 | (seq() & 3); }

  void set(uint32_t channel, uint32_t seq) {
    words[7] = (words[7] & ~0x003FFFFFu) | channel << 16 | seq >> 16;
    words[6] = (words[6] & 0xFFFF) | seq << 16;
  }
};

struct Item {
  bool report;
  Record record;
  bool ok;
  uint32_t channel;
  uint32_t first;
  uint32_t count;
  uint64_t ready;
};

struct Drain {
  int line;
  Record record;
  uint64_t ready;
};

struct Line {
  std::deque<Item> stream;
  std::deque<Record> awaiting_verdict;
  Record window[256];
  bool window_valid[256];
  std::vector<uint32_t> channels;
  double rate;

  int frame_left;
  uint32_t frame_channel;
  uint32_t frame_next;
  uint32_t frame_first;
  uint32_t frame_count;
  bool frame_ok;
};

struct Settings {
  double credit_rate;
  uint32_t line_up;
  uint32_t channel_wait;
  double near_expected;
  double loss;
  double notice;
  double stray_notice;
  double stray_drain;
  double fail;
};

class Stimulus {
 public:
  explicit Stimulus(uint64_t seed) : random_(seed) {
    for (uint32_t c = 0; c < 64; c++) {
      feed_[c] = start_number();
      for (int l = 0; l < 2; l++)
        position_[l][c] = feed_[c];
    }
    clear();
    new_epoch(0);
  }

  void clear() {
    for (int l = 0; l < 2; l++) {
      lines_[l].stream.clear();
      lines_[l].awaiting_verdict.clear();
      memset(lines_[l].window_valid, 0, sizeof(lines_[l].window_valid));
      lines_[l].frame_left = 0;
    }
    drains_.clear();
    last_drain_ = 0;
    memset(expected_, 0, sizeof(expected_));
  }

  void apply(Vdecide_cosim *top, uint64_t now, bool in_reset) {
    if (now >= next_epoch_)
      new_epoch(now);

    top->live_valid = 0;
    top->report_valid = 0;
    top->drained_valid = 0;
    top->notice_valid = 0;
    top->live_tag = 0;
    top->report_ok = 0;
    top->report_channel = 0;
    top->report_first = 0;
    top->report_count = 0;
    top->notice_channel = 0;
    top->notice_seq = 0;

    for (int l = 0; l < 2; l++) {
      if (!in_reset)
        generate(top, l, now);
      Line &line = lines_[l];

      // a record is offered from its ready cycle until it is taken
      for (const Item &item : line.stream) {
        if (item.report) {
          if (&item == &line.stream.front() && item.ready <= now) {
            top->report_valid |= 1u << l;
            top->report_ok |= (item.ok ? 1u : 0u) << l;
            top->report_channel |= item.channel << (6 * l);
            top->report_first |= static_cast<uint64_t>(item.first) << (32 * l);
            top->report_count |= item.count << (8 * l);
          }
          continue;
        }
        if (item.ready <= now) {
          top->live_valid |= 1u << l;
          top->live_tag |= item.record.tag << (2 * l);
          for (int w = 0; w < 8; w++)
            top->live_data[8 * l + w] = item.record.words[w];
        }
        break;
      }
    }

    // one drained record per cycle, as the decoders' drain commands leave
    if (!in_reset && drains_.empty() && random_.chance(settings_.stray_drain))
      stray_drain(now);
    if (!drains_.empty() && drains_.front().ready <= now) {
      const Drain &drain = drains_.front();
      top->drained_valid = 1u << drain.line;
      for (int w = 0; w < 8; w++)
        top->drained_data[8 * drain.line + w] = drain.record.words[w];
      drains_.pop_front();
    }

    if (!in_reset && random_.chance(settings_.stray_notice)) {
      int l = static_cast<int>(random_.below(2));
      uint32_t channel = random_.pick(lines_[l].channels);
      uint32_t seq = expected_[channel] + (random_.chance(0.7) ? 0 : random_.below(3));
      set_notice(top, l, channel, seq);
    }

    top->line_up = settings_.line_up;
    top->channel_wait = settings_.channel_wait;
    top->link_credit = random_.chance(settings_.credit_rate) ? 1 : 0;
  }

  // follow the takes, verdicts, runs and writes of the reference
  void observe(const Vdecide_cosim *top, uint64_t now) {
    for (int l = 0; l < 2; l++) {
      Line &line = lines_[l];
      if (top->ref_report_take >> l & 1) {
        if (line.stream.empty() || !line.stream.front().report)
          model_errors_++;
        else
          line.stream.pop_front();
      }
      if (top->ref_live_take >> l & 1) {
        auto item = line.stream.begin();
        while (item != line.stream.end() && item->report)
          ++item;
        if (item == line.stream.end()) {
          model_errors_++;
        } else {
          line.awaiting_verdict.push_back(item->record);
          line.stream.erase(item);
        }
      }
      if (top->ref_verdict_valid >> l & 1) {
        if (line.awaiting_verdict.empty() || line.awaiting_verdict.front().slot() != top->ref_verdict_address) {
          model_errors_++;
        } else {
          if (top->ref_verdict_op == WIN_HOLD) {
            line.window[top->ref_verdict_address] = line.awaiting_verdict.front();
            line.window_valid[top->ref_verdict_address] = true;
          }
          line.awaiting_verdict.pop_front();
        }
      }
    }

    // a drain returns the window's record seven cycles after its run, one record per cycle
    if (top->ref_run_valid) {
      uint32_t expected = static_cast<uint32_t>(top->ref_state_write_data);
      uint32_t channel = top->ref_run_channel;
      for (uint32_t j = 0; j < 5; j++) {
        if (!(top->ref_run_mask >> j & 1))
          continue;
        int l = static_cast<int>(top->ref_run_line_b >> j & 1);
        uint32_t slot = channel << 2 | ((expected + j) & 3);
        Drain drain;
        drain.line = l;
        if (lines_[l].window_valid[slot]) {
          drain.record = lines_[l].window[slot];
        } else {
          drain.record = random_record();
          drain.record.set(channel, expected + j);
          empty_drains_++;
        }
        drain.ready = std::max(now + 7 + j, last_drain_ + 1);
        last_drain_ = drain.ready;
        drains_.push_back(drain);
      }
    }

    if (top->ref_state_write_enable)
      expected_[top->ref_state_write_address] = static_cast<uint32_t>(top->ref_state_write_data);
  }

  uint64_t model_errors() const { return model_errors_; }
  uint64_t empty_drains() const { return empty_drains_; }
  uint64_t epochs() const { return epochs_; }

 private:
  uint32_t start_number() {
    switch (random_.below(4)) {
      case 0: return random_.word();
      case 1: return (random_.word() & ~0xFFu) | (0xF0 + random_.below(16));
      case 2: return 0xFFFFFF00u + random_.below(256);
      default: return 0x7FFFFF00u + random_.below(256);
    }
  }

  Record random_record() {
    Record record;
    for (int w = 0; w < 8; w++)
      record.words[w] = random_.word();
    record.tag = random_.below(4);
    return record;
  }

  void new_epoch(uint64_t now) {
    epochs_++;
    next_epoch_ = now + 500 + random_.below(20000);
    settings_.credit_rate = random_.pick(std::vector<double>{1.0, 1.0, 0.9, 0.6, 0.3, 0.05, 0.0});
    uint32_t up = random_.below(20);
    settings_.line_up = up < 15 ? 3 : up < 17 ? 1 : up < 19 ? 2 : 0;
    settings_.channel_wait = random_.pick(std::vector<uint32_t>{0, 4, 16, 40, 64, 100, 250, 1000, 5000});
    settings_.near_expected = random_.pick(std::vector<double>{0.02, 0.1, 0.3});
    settings_.loss = random_.pick(std::vector<double>{0.02, 0.1, 0.3});
    settings_.notice = random_.pick(std::vector<double>{0.0, 0.3, 0.8});
    settings_.stray_notice = random_.pick(std::vector<double>{0.0, 0.01, 0.05});
    settings_.stray_drain = random_.pick(std::vector<double>{0.0, 0.002, 0.02});
    settings_.fail = random_.pick(std::vector<double>{0.02, 0.1, 0.3});

    // few channels make the same channel meet itself in the pipeline
    uint32_t size = random_.pick(std::vector<uint32_t>{1, 2, 3, 4, 6, 8, 16, 64});
    std::vector<uint32_t> channels;
    uint32_t base = random_.below(64);
    for (uint32_t i = 0; i < size; i++)
      channels.push_back((base + i * 37) & 63);
    lines_[0].channels = channels;
    lines_[1].channels = channels;
    // a channel that one line does not carry is left to the channel wait
    if (size > 1 && random_.chance(0.3))
      lines_[random_.below(2)].channels.pop_back();
    for (int l = 0; l < 2; l++)
      lines_[l].rate = random_.pick(std::vector<double>{0.9, 0.6, 0.3, 0.1});

    if (random_.chance(0.2)) {
      uint32_t channel = random_.pick(channels);
      feed_[channel] = start_number();
    }
  }

  uint32_t near_expected(uint32_t channel) {
    static const std::vector<uint32_t> offsets = {
        0, 0, 0, 0, 1, 1, 2, 3, 4, 5, 6, 0xFFFFFFFFu, 0xFFFFFFFEu, 0xFFFFFFFCu, 0xFFFFFFFBu, 0xFFFFFF38u,
        254, 255, 256, 257, 258, 300, 511, 512, 1000, 0x7FFFFFFFu, 0x80000000u, 0x80000001u, 0xFFFFFF00u};
    uint32_t offset = random_.chance(0.1) ? random_.word() : random_.chance(0.2) ? 5 + random_.below(300) : random_.pick(offsets);
    return expected_[channel] + offset;
  }

  // records of one frame are consecutive numbers of one channel, then its report
  void generate(Vdecide_cosim *top, int l, uint64_t now) {
    Line &line = lines_[l];
    if (line.stream.size() >= 6 || !random_.chance(line.rate))
      return;

    if (line.frame_left == 0) {
      uint32_t channel = random_.pick(line.channels);
      uint32_t count = random_.chance(0.9) ? 1 + random_.below(4) : 1 + random_.below(20);
      uint32_t first;
      if (random_.chance(settings_.near_expected)) {
        first = near_expected(channel);
      } else {
        first = position_[l][channel];
        if (static_cast<int32_t>(feed_[channel] - first) > 40)
          first = feed_[channel] - random_.below(8);
        if (random_.chance(settings_.loss))
          first += random_.chance(0.8) ? 1 + random_.below(4) : random_.chance(0.9) ? 5 + random_.below(300) : random_.word();
        position_[l][channel] = first + count;
        if (static_cast<int32_t>(first + count - feed_[channel]) > 0)
          feed_[channel] = first + count;
      }
      line.frame_ok = !random_.chance(settings_.fail);
      // a corrupt header number carries the whole frame elsewhere
      if (!line.frame_ok && random_.chance(0.5))
        first += random_.chance(0.7) ? 1 + random_.below(8) : random_.word();
      line.frame_channel = channel;
      line.frame_first = first;
      line.frame_next = first;
      line.frame_count = count;
      line.frame_left = static_cast<int>(count);
    }

    uint64_t ready = now + 5 + (random_.chance(0.2) ? random_.below(4) : 0);
    if (!line.stream.empty() && line.stream.back().ready > ready)
      ready = line.stream.back().ready;

    Item item{};
    item.report = false;
    item.record = random_record();
    item.record.set(line.frame_channel, line.frame_next);
    item.ready = ready;
    line.stream.push_back(item);
    if (random_.chance(settings_.notice))
      set_notice(top, l, line.frame_channel, line.frame_next);
    line.frame_next++;

    if (--line.frame_left == 0) {
      Item report{};
      report.report = true;
      report.ok = line.frame_ok;
      report.channel = line.frame_channel;
      report.first = line.frame_first;
      report.count = line.frame_count;
      report.ready = ready;
      line.stream.push_back(report);
    }
  }

  void set_notice(Vdecide_cosim *top, int l, uint32_t channel, uint32_t seq) {
    top->notice_valid |= 1u << l;
    top->notice_channel = (top->notice_channel & ~(63u << (6 * l))) | channel << (6 * l);
    top->notice_seq = (top->notice_seq & ~(0xFFFFFFFFull << (32 * l))) | static_cast<uint64_t>(seq) << (32 * l);
  }

  // a record drained again, late or never held, as after a notice that came ahead of its filler
  void stray_drain(uint64_t now) {
    Drain drain;
    drain.line = static_cast<int>(random_.below(2));
    uint32_t channel = random_.pick(lines_[drain.line].channels);
    drain.record = random_record();
    drain.record.set(channel, expected_[channel] + random_.below(6) - 1);
    drain.ready = now;
    drains_.push_back(drain);
  }

  Random random_;
  Settings settings_;
  Line lines_[2];
  std::deque<Drain> drains_;
  uint64_t last_drain_ = 0;
  uint32_t expected_[64];
  uint32_t feed_[64];
  uint32_t position_[2][64];
  uint64_t next_epoch_ = 0;
  uint64_t epochs_ = 0;
  uint64_t model_errors_ = 0;
  uint64_t empty_drains_ = 0;
};

}  // namespace

int main(int argc, char **argv) {
  uint64_t cycles = 10000000;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    if (argument == "--cycles" && i + 1 < argc)
      cycles = std::strtoull(argv[++i], nullptr, 10);
    else if (argument == "--seed" && i + 1 < argc)
      seed = std::strtoull(argv[++i], nullptr, 10);
    else if (argument.rfind("+verilator", 0) != 0) {
      std::printf("FAIL decide-cosim: unknown argument %s\n", argv[i]);
      return 1;
    }
  }

  auto context = std::make_unique<VerilatedContext>();
  context->randReset(0);
  auto top = std::make_unique<Vdecide_cosim>(context.get());
  Stimulus stimulus(seed);
  Random resets(seed ^ 0x5EED5EEDull);

  std::vector<uint64_t> taken(branch_count, 0);
  uint64_t compared = 0;
  uint64_t reset_count = 0;
  uint64_t reset_until = 4;

  for (uint64_t now = 0; now < cycles; now++) {
    // rare resets in mid-run, so the sweep and the state it leaves are compared again
    if (now > reset_until + 1000 && resets.chance(2e-6)) {
      reset_until = now + 1 + resets.below(4);
      reset_count++;
    }
    bool in_reset = now < reset_until;
    if (in_reset && now + 1 == reset_until)
      stimulus.clear();

    top->clk = 0;
    top->rst_n = in_reset ? 0 : 1;
    stimulus.apply(top.get(), now, in_reset);
    top->eval();

    uint32_t differ = top->differ;
    if (differ != 0) {
      std::string fields;
      for (int i = 0; i < output_count; i++) {
        if (differ >> i & 1)
          fields += std::string(fields.empty() ? "" : ", ") + output_names[i];
      }
      std::printf("MISMATCH cycle %llu: %s\n", static_cast<unsigned long long>(now), fields.c_str());
      std::printf("FAIL decide-cosim: outputs differ at cycle %llu after %llu cycles compared (seed %llu)\n",
                  static_cast<unsigned long long>(now), static_cast<unsigned long long>(compared),
                  static_cast<unsigned long long>(seed));
      return 1;
    }
    compared++;

    uint32_t branch = top->branch;
    for (int i = 0; i < branch_count; i++)
      taken[i] += branch >> i & 1;
    if (!in_reset)
      stimulus.observe(top.get(), now);

    top->clk = 1;
    top->eval();
  }
  top->final();

  std::printf("CYCLES compared %llu seed %llu resets %llu epochs %llu\n", static_cast<unsigned long long>(compared),
              static_cast<unsigned long long>(seed), static_cast<unsigned long long>(reset_count),
              static_cast<unsigned long long>(stimulus.epochs()));
  for (int i = 0; i < branch_count; i++)
    std::printf("BRANCH %s %llu\n", branch_names[i], static_cast<unsigned long long>(taken[i]));
  std::printf("MODEL out_of_step %llu drains_of_empty_slots %llu\n",
              static_cast<unsigned long long>(stimulus.model_errors()),
              static_cast<unsigned long long>(stimulus.empty_drains()));

  bool failed = false;
  if (compared == 0 || compared != cycles) {
    std::printf("FAIL decide-cosim: %llu of %llu cycles compared\n", static_cast<unsigned long long>(compared),
                static_cast<unsigned long long>(cycles));
    failed = true;
  }
  for (int i = 0; i < branch_count; i++) {
    if (taken[i] == 0) {
      std::printf("FAIL decide-cosim: branch %s never taken\n", branch_names[i]);
      failed = true;
    }
  }
  // the verdicts and takes must match the stimulus model, or the inputs are not shaped as the arbiter gives them
  if (stimulus.model_errors() != 0) {
    std::printf("FAIL decide-cosim: the stimulus model fell out of step with the reference %llu times\n",
                static_cast<unsigned long long>(stimulus.model_errors()));
    failed = true;
  }
  if (failed)
    return 1;
  std::printf("PASS decide-cosim: %llu cycles compared, every output equal, every branch taken (seed %llu)\n",
              static_cast<unsigned long long>(compared), static_cast<unsigned long long>(seed));
  return 0;
}
